#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# buffer_copy_inputs.py
# LUT buffers between shared carry cells and the copies
# ---------------------------------------------------------------------------
"""Usage: buffer_copy_inputs.py IN_JSON OUT_JSON

nextpnr-ecp5 pairs every flip-flop with the LUT or carry cell that drives its
data input, whatever the hierarchy. A carry chain outside the triplicated
copies whose sum bits are registered in the copies is then tied to flip-flops
of several copy regions at once and can never be legalised. Each such bit
gets a LUT4 buffer in the shared logic, which the copy flip-flop pairs with
instead, so the chain stays free. The same is done for distributed-RAM
outputs, which the packer also turns into slice macros.
"""
import json
import sys

BUFFER_INIT = "1010101010101010"   # Z = A
MACRO_OUTPUTS = {"CCU2C": {"S0", "S1", "COUT"}, "TRELLIS_DPR16X4": {"DO"}}


def base_name(kind):
    if kind.startswith("$paramod"):
        return kind.split("\\")[1]
    return kind.split("$", 1)[0]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: buffer_copy_inputs.py IN_JSON OUT_JSON")
    design = json.load(open(sys.argv[1]))
    modules = design["modules"]
    tops = [name for name, module in modules.items() if module.get("attributes", {}).get("top")]
    if len(tops) != 1:
        sys.exit("buffer_copy_inputs: no single top module")
    top = modules[tops[0]]
    cells = top["cells"]

    # Drivers of the top-level bits
    macro_bits = set()
    highest = 0
    for cell in cells.values():
        outputs = MACRO_OUTPUTS.get(cell["type"], set())
        for port, bits in cell["connections"].items():
            highest = max([highest] + [b for b in bits if isinstance(b, int)])
            if port in outputs:
                macro_bits.update(b for b in bits if isinstance(b, int))
    for net in top["netnames"].values():
        highest = max([highest] + [b for b in net["bits"] if isinstance(b, int)])

    # Copy inputs driven by a macro output
    buffers = {}
    for name, cell in cells.items():
        kind = cell["type"]
        if kind not in modules or not base_name(kind).endswith("_copy"):
            continue
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) != "input":
                continue
            for index, bit in enumerate(bits):
                if bit in macro_bits:
                    if bit not in buffers:
                        highest += 1
                        buffers[bit] = highest
                    bits[index] = buffers[bit]

    for count, (source, buffered) in enumerate(sorted(buffers.items())):
        cells[f"copy_input_buffer_{count}"] = {
            "hide_name": 0,
            "type": "LUT4",
            "parameters": {"INIT": BUFFER_INIT},
            "attributes": {},
            "port_directions": {"A": "input", "B": "input", "C": "input", "D": "input", "Z": "output"},
            "connections": {"A": [source], "B": ["0"], "C": ["0"], "D": ["0"], "Z": [buffered]},
        }
        top["netnames"][f"copy_input_buffer_{count}_z"] = {"hide_name": 0, "bits": [buffered], "attributes": {}}

    json.dump(design, open(sys.argv[2], "w"))
    print(f"buffer_copy_inputs: {len(buffers)} copy input bits buffered")


if __name__ == "__main__":
    main()
