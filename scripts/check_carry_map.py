#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_carry_map.py
# CCU2C map against its source on random vectors
# ---------------------------------------------------------------------------
"""Usage: check_carry_map.py [--plant] [--vectors N] [--work DIR]

Synthesizes tests/cases/carry_map/carry_map_case.v with the Yosys steps of
flow/synth.tcl, flow/ccu2c_alu_map.v included, and simulates the netlist
against the source with Icarus on random vectors. It fails on any
mismatch, on a netlist in which no chain starts inside the map (the map
was not used), and on any tool that fails or is missing.

--plant inverts the carry-in half of a copy of the map, so that the check
is seen to fail on a wrong map.
"""
import argparse
import json
import re
import shutil
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
CASE = ROOT / "tests/cases/carry_map/carry_map_case.v"
MAP = ROOT / "flow/ccu2c_alu_map.v"
TOP = "carry_map_case"
CARRY_IN = "localparam [15:0] INIT_CARRY_IN  = 16'h000A;"
PLANTED = "localparam [15:0] INIT_CARRY_IN  = 16'h0004;"


def run(command, log, timeout=600):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        sys.exit(f"check_carry_map: {command[0]}: {error}")
    Path(log).write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        sys.exit(f"check_carry_map: {command[0]} failed, exit {result.returncode} ({log})")
    return result.stdout


def chains_started_in_map(netlist):
    """Chain heads whose carry-in is a constant and whose first half ignores
    it, which with B0, C0 and D0 tied to 1 means INIT0 bits 15 and 14 clear."""
    module = json.loads(Path(netlist).read_text())["modules"][TOP]
    heads = 0
    for cell in module["cells"].values():
        if cell["type"] != "CCU2C":
            continue
        carry_in = cell["connections"]["CIN"][0]
        first = cell["parameters"].get("INIT0", "")
        if carry_in in ("0", "1") and len(first) == 16 and first[:2] == "00":
            heads += 1
    return heads


def ports_of(source):
    text = Path(source).read_text()
    header = text[text.index(f"module {TOP}"):text.index(");")]
    ports = []
    for direction, width, name in re.findall(r"(input|output)\s+wire\s+(\[\d+:0\])?\s*(\w+)", header):
        high = int(width[1:].split(":")[0]) if width else 0
        ports.append((direction, high + 1, name))
    return ports


def testbench(ports, vectors):
    inputs = [(width, name) for direction, width, name in ports if direction == "input"]
    outputs = [(width, name) for direction, width, name in ports if direction == "output"]
    lines = ["module carry_map_bench;"]
    lines += [f"  reg  [{width - 1}:0] {name};" for width, name in inputs]
    for side in ("source", "netlist"):
        lines += [f"  wire [{width - 1}:0] {side}_{name};" for width, name in outputs]
    for module, side in ((TOP, "source"), ("carry_map_netlist", "netlist")):
        connections = [f".{name}({name})" for _, name in inputs]
        connections += [f".{name}({side}_{name})" for _, name in outputs]
        lines.append(f"  {module} {side} ({', '.join(connections)});")
    compare = " || ".join(f"source_{name} !== netlist_{name}" for _, name in outputs)
    lines += [
        "  integer index, mismatches;",
        "  initial begin",
        "    mismatches = 0;",
        f"    for (index = 0; index < {vectors}; index = index + 1) begin",
    ]
    lines += [f"      {name} = $random;" for _, name in inputs]
    lines += [
        "      #1;",
        f"      if ({compare}) begin",
        "        mismatches = mismatches + 1;",
        "        if (mismatches <= 5)",
        "          $display(\"mismatch at vector %0d\", index);",
        "      end",
        "    end",
        "    $display(\"vectors %0d mismatches %0d\", index, mismatches);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--plant", action="store_true", help="check a map with an inverted carry-in")
    parser.add_argument("--vectors", type=int, default=100000)
    parser.add_argument("--work", help="folder for the netlist and logs (default: a temporary one)")
    args = parser.parse_args()

    for tool in ("yosys", "yosys-config", "iverilog", "vvp"):
        if shutil.which(tool) is None:
            sys.exit(f"check_carry_map: {tool} not found")
    work = Path(args.work) if args.work else Path(tempfile.mkdtemp(prefix="carry_map_"))
    work.mkdir(parents=True, exist_ok=True)

    # Map under test
    mapping = work / "ccu2c_alu_map.v"
    text = MAP.read_text()
    if CARRY_IN not in text:
        sys.exit(f"check_carry_map: {MAP} has no carry-in line to plant in")
    mapping.write_text(text.replace(CARRY_IN, PLANTED) if args.plant else text)

    # Synthesis as in flow/synth.tcl
    netlist = work / "netlist.json"
    verilog = work / "netlist.v"
    script = (f"read_verilog {CASE}; "
              f"synth_ecp5 -top {TOP} -nowidelut -cmp2softlogic -run begin:map_gates; "
              f"techmap -map {mapping}; "
              f"synth_ecp5 -top {TOP} -nowidelut -cmp2softlogic -run map_gates:; "
              f"write_json {netlist}; rename {TOP} carry_map_netlist; write_verilog -noattr {verilog}")
    run(["yosys", "-q", "-p", script], work / "yosys.log")
    heads = chains_started_in_map(netlist)
    if heads == 0:
        sys.exit("check_carry_map: no chain of the netlist starts inside the map")

    # Simulation
    datdir = run(["yosys-config", "--datdir"], work / "datdir.log").strip()
    bench = work / "bench.v"
    bench.write_text(testbench(ports_of(CASE), args.vectors))
    binary = work / "bench.vvp"
    run(["iverilog", "-g2012", "-DNO_INCLUDES", f"-I{datdir}/lattice", "-o", str(binary),
         str(bench), str(CASE), str(verilog), f"{datdir}/lattice/cells_sim_ecp5.v"],
        work / "iverilog.log")
    output = run(["vvp", "-n", str(binary)], work / "vvp.log", timeout=1200)
    found = re.search(r"vectors (\d+) mismatches (\d+)", output)
    if not found or int(found.group(1)) != args.vectors:
        sys.exit(f"check_carry_map: the bench did not finish ({work / 'vvp.log'})")
    mismatches = int(found.group(2))
    print(f"check_carry_map: {heads} chains started in the map, "
          f"{args.vectors} vectors, {mismatches} mismatches")
    sys.exit(1 if mismatches else 0)


if __name__ == "__main__":
    main()
