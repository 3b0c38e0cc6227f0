# ---------------------------------------------------------------------------
# post_route.py
# Clock-crossing and hold reports of the routed design
# ---------------------------------------------------------------------------

import json
import os
import re
import time

started = time.time()

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

run_dir = os.environ.get("HSI_RUN_DIR", "")
if not run_dir:
    raise RuntimeError("post_route.py: HSI_RUN_DIR is not set, no report written")
os.makedirs(run_dir, exist_ok=True)

# The packed stage finds the crossings of an unplaced netlist without delays
# and writes crossings.json alone (flow/list_crossings.py).
stage = os.environ.get("HSI_STAGE", "routed")
if stage not in ("routed", "packed"):
    raise RuntimeError("post_route.py: unknown HSI_STAGE '%s'" % stage)

# Reports of an earlier run must not survive a failure of this one.
for stale in ("crossings.json", "hold.json", "setup.json", "timing-arcs.json"):
    if os.path.exists(os.path.join(run_dir, stale)):
        os.remove(os.path.join(run_dir, stale))

speed_grade = os.environ.get("HSI_SPEED_GRADE", "7")
trellis_db = os.environ.get("TRELLIS_DB", "/usr/local/share/trellis/database")
netlist_path = os.environ.get("HSI_NETLIST", "")
dump_arcs = os.environ.get("HSI_TIMING_ARCS", "") == "1"
extra_skew = int(round(float(os.environ.get("HSI_HOLD_SKEW_NS", "0")) * 1000))
worst_count = 10
source_limit = 64


def ns(ps):
    return round(ps / 1000.0, 3)


# ---------------------------------------------------------------------------
# Cell timing database
# ---------------------------------------------------------------------------

# The chip database of nextpnr-ecp5 is generated from these files. The
# lookups below follow its import script: min is the smaller of the rising
# and falling fast-corner values, max the smaller of the two slow-corner
# values, and the first setup/hold entry of a pin wins.

cells_db_path = os.path.join(trellis_db, "ECP5", "timing", "speed_" + speed_grade, "cells.json")
with open(cells_db_path) as handle:
    raw_cells_db = json.load(handle)

port_rename = {"RAD0": "D0", "RAD1": "B0", "RAD2": "C0", "RAD3": "A0"}
iopaths = {}
setupholds = {}
for db_cell, entries in raw_cells_db.items():
    paths = {}
    checks = []
    for entry in entries:
        if entry["type"] == "IOPath":
            source = entry["from_pin"][1] if isinstance(entry["from_pin"], list) else entry["from_pin"]
            source = port_rename.get(source, source)
            target = port_rename.get(entry["to_pin"], entry["to_pin"])
            paths[(source, target)] = (min(entry["rising"][0], entry["falling"][0]),
                                       min(entry["rising"][2], entry["falling"][2]))
        elif entry["type"] == "SetupHold" and not isinstance(entry["pin"], list):
            checks.append((entry["clock"][1], entry["pin"],
                           entry["setup"][0], entry["setup"][2], entry["hold"][0], entry["hold"][2]))
    iopaths[db_cell] = paths
    setupholds[db_cell] = checks


def difference(a, b):
    return (a[0] - b[0], a[1] - b[1])


# Split slice cells, as nextpnr builds them from SLOGICB and SCCU2C
slogic = iopaths["SLOGICB"]
ccu2 = iopaths["SCCU2C"]
comb = {}
for pin in "ABCD":
    comb[(pin, "F")] = slogic[(pin + "0", "F0")]
    comb[(pin, "OFX")] = slogic[(pin + "0", "OFX0")]
comb[("M", "OFX")] = slogic[("M0", "OFX0")]
comb[("F1", "OFX")] = difference(slogic[("A1", "OFX0")], slogic[("A1", "F1")])
comb[("FXA", "OFX")] = slogic[("FXA", "OFX1")]
comb[("FXB", "OFX")] = slogic[("FXB", "OFX1")]
iopaths["TRELLIS_COMB"] = comb

carry0 = {}
carry1 = {}
for pin in "ABCD":
    carry0[(pin, "F")] = ccu2[(pin + "0", "F0")]
    carry0[(pin, "FCO")] = ccu2[(pin + "0", "FCO")]
    carry1[(pin, "F")] = ccu2[(pin + "1", "F1")]
    carry1[(pin, "FCO")] = ccu2[(pin + "1", "FCO")]
carry0[("FCI", "F")] = ccu2[("FCI", "F0")]
carry0[("FCI", "FCO")] = ccu2[("FCI", "FCO")]
carry1[("FCI", "F")] = difference(ccu2[("FCI", "F1")], ccu2[("FCI", "FCO")])
carry1[("FCI", "FCO")] = (0, 0)
iopaths["TRELLIS_COMB_CARRY0"] = carry0
iopaths["TRELLIS_COMB_CARRY1"] = carry1


def lookup_setuphold(db_cell, clock, pin):
    for check_clock, check_pin, setup_min, setup_max, hold_min, hold_max in setupholds[db_cell]:
        if check_clock == clock and check_pin == pin:
            return (setup_min, setup_max), (hold_min, hold_max)
    raise RuntimeError("post_route.py: no setup/hold for %s %s->%s" % (db_cell, clock, pin))


# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

cells = {name: cell for name, cell in list(ctx.cells)}
nets = {name: net for name, net in list(ctx.nets)}


class Cell:
    def __init__(self, name, cell):
        self.name = name
        self.type = cell.type
        self.bel = str(cell.bel) if cell.bel else ""
        self.params = {key: str(value).strip() for key, value in list(cell.params)}
        self.inputs = {}
        self.outputs = {}
        for port_name, port in list(cell.ports):
            if port.net is None:
                continue
            if str(port.type).endswith("PORT_OUT"):
                self.outputs[port_name] = port.net.name
            else:
                self.inputs[port_name] = port.net.name


design = {name: Cell(name, cell) for name, cell in cells.items()}

# ---------------------------------------------------------------------------
# Routed delays
# ---------------------------------------------------------------------------

# Each net is walked from the sink wire back to its source through the bound
# pips, summing the min and max pip delays (ECP5 wires carry no delay).
# nextpnr reports zero for a net on the global network, whose pips are
# summed here as for any other net.

pip_cache = {}


def pip_delay(pip):
    if pip not in pip_cache:
        quad = ctx.getPipDelay(pip)
        pip_cache[pip] = (quad.minDelay(), quad.maxDelay(), ctx.getPipSrcWire(pip))
    return pip_cache[pip]


route_table = {}
route_check = {"compared": 0, "mismatched": 0, "zero_in_nextpnr": 0, "dedicated": 0, "examples": []}


def route_tree(net):
    parent = {}
    for item in list(net.wires):
        pip = item.second.pip
        parent[item.first] = pip_delay(pip) if pip else None
    return parent


def wire_path(parent, wire):
    path = []
    cursor = wire
    seen = set()
    while True:
        if cursor not in parent:
            return None
        step = parent[cursor]
        path.append(cursor)
        if step is None:
            return path
        if cursor in seen:
            return None
        seen.add(cursor)
        cursor = step[2]


def path_delay(parent, path):
    low = 0
    high = 0
    for wire in path:
        step = parent[wire]
        if step is not None:
            low += step[0]
            high += step[1]
    return low, high


for net_name, net in nets.items():
    driver = net.driver
    if driver is None or driver.cell is None:
        continue
    parent = route_tree(net)
    for user in list(net.users):
        if user.cell is None or not user.cell.bel:
            continue
        sink = ctx.getBelPinWire(user.cell.bel, user.port)
        path = wire_path(parent, sink) if parent else None
        reported = ctx.getNetinfoRouteDelay(net, user)
        if path is None:
            # Edge clocks reach the I/O logic on dedicated wires that are not
            # bound to the net, so nextpnr's own value is taken for them.
            if parent and user.port not in ("ECLK", "CLKI", "ECLKI"):
                raise RuntimeError("post_route.py: no routed path on net %s to %s.%s"
                                   % (net_name, user.cell.name, user.port))
            if parent:
                route_check["dedicated"] += 1
            low = high = reported
            path = []
        else:
            low, high = path_delay(parent, path)
        route_table[(net_name, user.cell.name, user.port)] = (low, high, path)
        if reported == 0 and high != 0:
            route_check["zero_in_nextpnr"] += 1
        else:
            route_check["compared"] += 1
            if reported != high:
                route_check["mismatched"] += 1
                if len(route_check["examples"]) < 10:
                    route_check["examples"].append([net_name, user.cell.name, user.port, reported, high])

if route_check["mismatched"]:
    raise RuntimeError("post_route.py: pip sums differ from nextpnr route delays: %s"
                       % route_check["examples"])


def route(net_name, cell_name, port):
    return route_table.get((net_name, cell_name, port), (0, 0, []))


# ---------------------------------------------------------------------------
# Cell timing model
# ---------------------------------------------------------------------------

# Port classes and values follow the getPortTimingClass, getCellDelay and
# getPortClockingInfo functions of nextpnr-ecp5. The exceptions are marked.

clock_ports = {
    "TRELLIS_FF": ("CLK",),
    "TRELLIS_COMB": ("WCK",),
    "DP16KD": ("CLKA", "CLKB"),
    "IOLOGIC": ("CLK", "ECLK"),
    "SIOLOGIC": ("CLK", "ECLK"),
    "MULT18X18D": ("CLK0", "CLK1", "CLK2", "CLK3"),
}
clock_cells = {"DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "ECLKBRIDGECS",
               "EHXPLLL", "OSCG"}
ignored_cells = {"TRELLIS_IO", "DTR", "USRMCLK", "SEDGA", "GSR", "JTAGG", "DCUA", "EXTREFB",
                 "PCSCLKDIV", "DDRDLL", "DQSBUFM"}
ramw_arcs = {("A0", "WADO3"), ("A1", "WDO1"), ("B0", "WADO1"), ("B1", "WDO3"),
             ("C0", "WADO2"), ("C1", "WDO0"), ("D0", "WADO0"), ("D1", "WDO2")}
iologic_ignored = {"IOLDO", "IOLDOI", "IOLDOD", "IOLTO", "PADDI", "DQSR90", "DQSW", "DQSW270"}
unsupported = []

starts = {}          # (cell, port) -> clock, clock-to-out, kind, model
ends = {}            # (cell, port) -> clock, setup, hold, kind, model
comb_arcs = {}       # cell -> list of (in_port, out_port, (min, max))


def clock_of(cell, port):
    return cell.inputs.get(port)


def number(text):
    if re.fullmatch(r"[01]{32}", text):
        return int(text, 2)
    return int(text) if text.lstrip("-").isdigit() else 0


def ram_half(port):
    for char in reversed(port):
        if char.isdigit():
            continue
        return char
    return ""


for name, cell in design.items():
    kind = cell.type
    if kind == "TRELLIS_FF":
        clock = clock_of(cell, "CLK")
        if clock is None:
            continue
        if "Q" in cell.outputs:
            starts[(name, "Q")] = {"clock": clock, "cq": slogic[("CLK", "Q0")],
                                   "kind": "ff", "model": "nextpnr"}
        srmode = cell.params.get("SRMODE", "LSR_OVER_CE")
        for port, db_pin, role in (("DI", "DI0", "ff_data"), ("M", "M0", "ff_data"),
                                   ("CE", "CE", "ff_enable"), ("LSR", "LSR", "ff_reset")):
            if port not in cell.inputs:
                continue
            if role == "ff_reset" and srmode == "ASYNC":
                role = "ff_async_reset"
            setup, hold = lookup_setuphold("SLOGICB", "CLK", db_pin)
            ends[(name, port)] = {"clock": clock, "setup": setup, "hold": hold,
                                  "kind": role, "model": "nextpnr"}
    elif kind == "TRELLIS_COMB":
        mode = cell.params.get("MODE", "LOGIC")
        if mode == "CCU2":
            table = "TRELLIS_COMB_CARRY1" if cell.bel.endswith("K1") else "TRELLIS_COMB_CARRY0"
        else:
            table = "TRELLIS_COMB"
        arcs = []
        for in_port in cell.inputs:
            for out_port in cell.outputs:
                delay = iopaths[table].get((in_port, out_port))
                if delay is not None:
                    arcs.append((in_port, out_port, delay))
        comb_arcs[name] = arcs
        clock = clock_of(cell, "WCK")
        if clock is not None:
            # Distributed RAM: nextpnr has no arc from WCK to F, so the stored
            # word is a start point here with the WCK to F delay of the database.
            for out_port in cell.outputs:
                if out_port.startswith("F"):
                    starts[(name, out_port)] = {"clock": clock,
                                                "cq": iopaths["SDPRAME"][("WCK", "F0")],
                                                "kind": "lutram", "model": "database only"}
            for port in cell.inputs:
                if port in ("WD", "WAD0", "WAD1", "WAD2", "WAD3", "WRE"):
                    db_pin = "WD0" if port == "WD" else port
                    setup, hold = lookup_setuphold("SDPRAME", "WCK", db_pin)
                    ends[(name, port)] = {"clock": clock, "setup": setup,
                                          "hold": hold, "kind": "lutram_write", "model": "nextpnr"}
    elif kind == "DP16KD":
        table = "DP16KD:REGMODE_A=%s,REGMODE_B=%s" % (cell.params.get("REGMODE_A", "NOREG"),
                                                      cell.params.get("REGMODE_B", "NOREG"))
        pdp = number(cell.params.get("DATA_WIDTH_A", "0")) == 36
        for port in list(cell.inputs) + list(cell.outputs):
            if port in ("CLKA", "CLKB"):
                continue
            half = "CLK" + ram_half(port)
            is_output = port in cell.outputs
            clock_port = half
            if pdp:
                read_side = is_output or port in ("OCEB", "CEB") or re.fullmatch(r"ADB([5-9]|1[0-3])", port)
                clock_port = "CLKB" if read_side else "CLKA"
            clock = clock_of(cell, clock_port)
            if clock is None:
                continue
            if is_output:
                delay = iopaths[table].get((half, port))
                if delay is None:
                    raise RuntimeError("post_route.py: no clock-to-out for %s.%s" % (name, port))
                starts[(name, port)] = {"clock": clock, "cq": delay, "kind": "ram",
                                        "model": "nextpnr"}
            else:
                setup, hold = lookup_setuphold(table, half, port)
                ends[(name, port)] = {"clock": clock, "setup": setup, "hold": hold,
                                      "kind": "ram_input", "model": "nextpnr"}
    elif kind in ("IOLOGIC", "SIOLOGIC"):
        clock = clock_of(cell, "CLK")
        for port in list(cell.inputs) + list(cell.outputs):
            if port in ("CLK", "ECLK") or port in iologic_ignored:
                continue
            if clock is None:
                continue
            # nextpnr gives I/O registers fixed values: 0.5 ns clock to out,
            # 0.1 ns setup and zero hold, one number for min and max.
            if port in cell.outputs:
                starts[(name, port)] = {"clock": clock, "cq": (500, 500),
                                        "kind": "io_register", "model": "nextpnr single value"}
            else:
                ends[(name, port)] = {"clock": clock, "setup": (100, 100),
                                      "hold": (0, 0), "kind": "io_register",
                                      "model": "nextpnr single value"}
    elif kind == "MULT18X18D":
        registers = {key[4:-4]: value for key, value in cell.params.items()
                     if key.startswith("REG_") and key.endswith("_CLK") and value != "NONE"}
        inputs_registered = {"INPUTA", "INPUTB"} <= set(registers)
        if set(registers) - {"INPUTA", "INPUTB", "OUTPUT"} or \
                (set(registers) & {"INPUTA", "INPUTB"} and not inputs_registered):
            unsupported.append(name)
            continue
        if registers:
            # Input registers on A and B (with the sign inputs) and an output
            # register, as the predictor's multipliers use them. A registered
            # side takes the setup or clock-to-out of the REGS=INPUT or
            # REGS=OUTPUT entry; an unregistered input side ends at the output
            # register with the REGS=OUTPUT setup, and an unregistered output
            # starts at the input registers with the REGS=INPUT clock-to-out.
            # The multiply between input and output registers lies inside
            # the block; the database has no check for it and it is not timed.
            clocks = {clock_of(cell, value) for value in registers.values()}
            if len(clocks) != 1 or None in clocks:
                unsupported.append(name)
                continue
            clock = clocks.pop()
            in_table = "MULT18X18D:REGS=INPUT" if inputs_registered else "MULT18X18D:REGS=OUTPUT"
            out_table = "MULT18X18D:REGS=OUTPUT" if "OUTPUT" in registers else "MULT18X18D:REGS=INPUT"
            for port in cell.inputs:
                group = port if port in ("SIGNEDA", "SIGNEDB") else port[0] if port[0] in "AB" else None
                if port[:2] == "CE" or port[:3] == "RST":
                    group = port[:-1] + "0"
                if group is None:
                    continue
                setup, hold = lookup_setuphold(in_table, "CLK0", group)
                ends[(name, port)] = {"clock": clock, "setup": setup, "hold": hold,
                                      "kind": "dsp_register", "model": "database"}
            for port in cell.outputs:
                if port.startswith("P"):
                    starts[(name, port)] = {"clock": clock, "cq": iopaths[out_table][("CLK0", "P")],
                                            "kind": "dsp_register", "model": "database"}
            continue
        arcs = []
        for in_port in cell.inputs:
            group = "SIGNEDA" if in_port == "SIGNEDA" else "SIGNEDB" if in_port == "SIGNEDB" else in_port[0]
            if group not in ("A", "B", "SIGNEDA", "SIGNEDB"):
                continue
            for out_port in cell.outputs:
                if out_port.startswith("P"):
                    delay = iopaths["MULT18X18D:REGS=NONE"].get((group, "P"))
                    if delay is not None and (group in ("A", "B")):
                        arcs.append((in_port, out_port, delay))
        comb_arcs[name] = arcs
    elif kind == "TRELLIS_RAMW":
        comb_arcs[name] = [(in_port, out_port, (0, 0)) for in_port, out_port in sorted(ramw_arcs)
                           if in_port in cell.inputs and out_port in cell.outputs]
    elif kind in clock_cells or kind in ignored_cells:
        continue
    else:
        unsupported.append(name)

if unsupported:
    raise RuntimeError("post_route.py: cells without a timing model: %s" % unsupported[:20])

# ---------------------------------------------------------------------------
# Clock nets
# ---------------------------------------------------------------------------

clock_nets = set()
for cell in design.values():
    for port in clock_ports.get(cell.type, ()):
        if port in cell.inputs:
            clock_nets.add(cell.inputs[port])


def clock_root(net_name):
    seen = set()
    while net_name not in seen:
        seen.add(net_name)
        driver = nets[net_name].driver
        if driver is None or driver.cell is None:
            return "undriven"
        cell = design[driver.cell.name]
        if cell.type in ("DCCA", "DCSC", "ECLKSYNCB", "CLKDIVF", "TRELLIS_ECLKBUF", "ECLKBRIDGECS"):
            upstream = [cell.inputs[port] for port in ("CLKI", "ECLKI", "CLK0") if port in cell.inputs]
            if upstream:
                net_name = upstream[0]
                continue
        return "%s.%s (%s)" % (cell.name, driver.port, cell.type)
    return "loop"


constraints = {}
for key, value in list(ctx.timing_result.clock_fmax):
    constraints[key] = value.constraint

clock_report = []
for net_name in sorted(clock_nets):
    sinks = [route_table[key] for key in route_table if key[0] == net_name]
    clock_report.append({
        "net": net_name,
        "root": clock_root(net_name),
        "constraint_mhz": constraints.get(net_name),
        "sinks": len(sinks),
        "insertion_min_ns": ns(min((s[0] for s in sinks), default=0)),
        "insertion_max_ns": ns(max((s[1] for s in sinks), default=0)),
    })

# Clock nets that also drive data pins start paths of their own clock.
for name, cell in design.items():
    for port, net_name in cell.outputs.items():
        if net_name in clock_nets and (name, port) not in starts:
            starts[(name, port)] = {"clock": net_name, "cq": (0, 0),
                                    "kind": "clock_as_data", "model": "zero"}

# Pins, PLL lock and other unclocked outputs start paths of no clock.
for name, cell in design.items():
    if cell.type not in clock_cells and cell.type not in ignored_cells:
        continue
    for port, net_name in cell.outputs.items():
        if net_name not in clock_nets and (name, port) not in starts:
            starts[(name, port)] = {"clock": "async", "cq": (0, 0),
                                    "kind": "unclocked", "model": "zero"}

# ---------------------------------------------------------------------------
# Async netlist attributes
# ---------------------------------------------------------------------------

async_nets = set()
async_source = "cell names only"
if netlist_path:
    with open(netlist_path) as handle:
        modules = json.load(handle).get("modules", {})
    aliases = {key: str(value) for key, value in list(ctx.net_aliases)}
    top = [name for name, module in modules.items()
           if str(module.get("attributes", {}).get("top", "0")).strip("0") != ""]
    instances = [(name, "") for name in top]
    while instances:
        module_name, prefix = instances.pop()
        module = modules[module_name]
        for net_name, entry in module.get("netnames", {}).items():
            if str(entry.get("attributes", {}).get("async_reg", "")).lower() not in ("true", "1"):
                continue
            width = len(entry.get("bits", []))
            names = [net_name] if width == 1 else ["%s[%d]" % (net_name, i) for i in range(width)]
            for alias in names:
                full = prefix + alias
                async_nets.add(aliases.get(full, full))
        for cell_name, cell in module.get("cells", {}).items():
            if cell["type"] in modules and "blackbox" not in modules[cell["type"]].get("attributes", {}):
                instances.append((cell["type"], prefix + cell_name + "."))
    async_source = "netlist " + os.path.basename(netlist_path)

# ---------------------------------------------------------------------------
# Arrival propagation
# ---------------------------------------------------------------------------

# Tags per net and launch clock: data-only max arrival (crossings) and min
# arrival including the launch clock insertion (hold). Comb cells are taken
# in topological order, so a combinational loop stops the script.

tags = {}


def merge(net_name, clock, high, high_from, low, low_from):
    entry = tags.setdefault(net_name, {}).get(clock)
    if entry is None:
        tags[net_name][clock] = [high, high_from, low, low_from]
        return
    if high > entry[0]:
        entry[0] = high
        entry[1] = high_from
    if low < entry[2]:
        entry[2] = low
        entry[3] = low_from


def clock_pin(cell, clock):
    for port in clock_ports.get(cell.type, ()):
        if cell.inputs.get(port) == clock:
            return port
    return None


def clock_insertion(cell_name, clock):
    port = clock_pin(design[cell_name], clock)
    return route(clock, cell_name, port)[:2] if port else (0, 0)


for (cell_name, port), start in starts.items():
    insertion = (0, 0)
    if start["kind"] not in ("clock_as_data", "unclocked"):
        insertion = clock_insertion(cell_name, start["clock"])
    start["insertion"] = insertion
    origin = ("start", cell_name, port)
    merge(design[cell_name].outputs[port], start["clock"], start["cq"][1], origin,
          insertion[0] + start["cq"][0], origin)

order = []
pending = {}
for name, arcs in comb_arcs.items():
    inputs = {in_port for in_port, _, _ in arcs}
    sources = set()
    for in_port in inputs:
        net_name = design[name].inputs[in_port]
        driver = nets[net_name].driver
        if driver is not None and driver.cell is not None and driver.cell.name in comb_arcs:
            start = starts.get((driver.cell.name, driver.port))
            if start is None or start["kind"] == "lutram":
                sources.add(driver.cell.name)
    pending[name] = sources

ready = [name for name, sources in pending.items() if not sources]
fanout = {}
for name, sources in pending.items():
    for source in sources:
        fanout.setdefault(source, []).append(name)
remaining = {name: len(sources) for name, sources in pending.items()}
while ready:
    name = ready.pop()
    order.append(name)
    for target in fanout.get(name, ()):
        remaining[target] -= 1
        if remaining[target] == 0:
            ready.append(target)
if len(order) != len(comb_arcs):
    looped = [name for name, count in remaining.items() if count > 0]
    raise RuntimeError("post_route.py: combinational loop through %s" % looped[:10])

for name in order:
    cell = design[name]
    for in_port, out_port, delay in comb_arcs[name]:
        net_in = cell.inputs[in_port]
        if net_in not in tags:
            continue
        low_route, high_route, _ = route(net_in, name, in_port)
        net_out = cell.outputs[out_port]
        if (name, out_port) in starts and starts[(name, out_port)]["kind"] != "lutram":
            continue
        for clock, (high, _, low, _) in list(tags[net_in].items()):
            origin = ("arc", name, in_port, out_port)
            merge(net_out, clock, high + high_route + delay[1], origin,
                  low + low_route + delay[0], origin)


def trace(net_name, clock, index):
    """Follow the max (index 1) or min (index 3) predecessor back to the start."""
    steps = []
    cursor = net_name
    for _ in range(100000):
        origin = tags[cursor][clock][index]
        if origin[0] == "start":
            steps.append("%s.%s" % (origin[1], origin[2]))
            break
        steps.append("%s.%s" % (origin[1], origin[3]))
        cursor = design[origin[1]].inputs[origin[2]]
    steps.reverse()
    return steps


# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

source_cache = {}


def foreign_sources(net_name, clock):
    """Start points of one clock in the fan-in cone of a net."""
    key = (net_name, clock)
    if key in source_cache:
        return source_cache[key]
    found = set()
    source_cache[key] = found
    driver = nets[net_name].driver
    if driver is not None and driver.cell is not None:
        start = starts.get((driver.cell.name, driver.port))
        if start is not None and start["clock"] == clock:
            found.add(driver.cell.name)
        if driver.cell.name in comb_arcs:
            cell = design[driver.cell.name]
            for in_port, out_port, _ in comb_arcs[driver.cell.name]:
                if out_port != driver.port:
                    continue
                upstream = cell.inputs[in_port]
                if upstream in tags and clock in tags[upstream]:
                    found |= foreign_sources(upstream, clock)
    return found


def is_async(cell_name, cell):
    net_name = cell.outputs.get("Q")
    return net_name in async_nets if net_name else False


crossings = []
inputs = []
hold_paths = []
setup_paths = []
hold_endpoints = 0
for (cell_name, port), end in sorted(ends.items()):
    cell = design[cell_name]
    net_name = cell.inputs[port]
    if net_name not in tags:
        continue
    low_route, high_route, _ = route(net_name, cell_name, port)
    for clock, (high, _, low, _) in sorted(tags[net_name].items()):
        if clock == "async":
            path = trace(net_name, clock, 1)
            sources = sorted(foreign_sources(net_name, clock))
            inputs.append({
                "destination_clock": end["clock"],
                "destination": cell_name,
                "destination_pin": port,
                "destination_type": cell.type,
                "destination_kind": end["kind"],
                "destination_async_reg": is_async(cell_name, cell),
                "sources": sources[:source_limit],
                "source_count": len(sources),
                "logic_cells": len(path) - 1,
                "path": path + ["%s.%s" % (cell_name, port)],
            })
            continue
        if clock != end["clock"]:
            path = trace(net_name, clock, 1)
            sources = sorted(foreign_sources(net_name, clock))
            crossings.append({
                "source_clock": clock,
                "destination_clock": end["clock"],
                "destination": cell_name,
                "destination_pin": port,
                "destination_type": cell.type,
                "destination_kind": end["kind"],
                "destination_async_reg": is_async(cell_name, cell),
                "delay_max_ns": ns(high + high_route) if stage == "routed" else None,
                "worst_source": path[0].rsplit(".", 1)[0],
                "sources": sources[:source_limit],
                "source_count": len(sources),
                "logic_cells": len(path) - 1,
                "path": path + ["%s.%s" % (cell_name, port)],
            })
            continue
        if stage == "packed":
            continue
        hold_endpoints += 1
        setup_paths.append((high + high_route + end["setup"][1], net_name, clock, cell_name, port))
        capture = clock_insertion(cell_name, end["clock"])
        arrival = low + low_route
        required = capture[1] + extra_skew + end["hold"][1]
        fast = arrival - (capture[0] + extra_skew + end["hold"][0])
        hold_paths.append((arrival - required, net_name, clock, cell_name, port, arrival, capture[1],
                           end["hold"][1], end, fast))

# ---------------------------------------------------------------------------
# Hold
# ---------------------------------------------------------------------------

# Pessimism of the common clock path is removed only for the listed paths.


def common_credit(clock, launch_cell, launch_port, capture_cell, capture_port):
    launch = route(clock, launch_cell, launch_port)[2]
    capture = route(clock, capture_cell, capture_port)[2]
    if not launch or not capture:
        return 0
    shared = set(launch) & set(capture)
    parent = route_tree(nets[clock])
    credit = 0
    for wire in shared:
        step = parent[wire]
        if step is not None:
            credit += step[1] - step[0]
    return credit


hold_paths.sort(key=lambda item: item[0])
per_clock = {}
for slack, net_name, clock, cell_name, port, arrival, capture, hold, end, fast in hold_paths:
    entry = per_clock.setdefault(clock, {"clock": clock, "endpoints": 0, "worst_slack_ns": None,
                                         "worst_fast_corner_slack_ns": None})
    entry["endpoints"] += 1
    if entry["worst_slack_ns"] is None:
        entry["worst_slack_ns"] = ns(slack)
    if entry["worst_fast_corner_slack_ns"] is None or ns(fast) < entry["worst_fast_corner_slack_ns"]:
        entry["worst_fast_corner_slack_ns"] = ns(fast)

worst = []
for slack, net_name, clock, cell_name, port, arrival, capture, hold, end, fast in hold_paths[:worst_count]:
    path = trace(net_name, clock, 3)
    launch_cell, launch_port = path[0].rsplit(".", 1)
    start = starts[(launch_cell, launch_port)]
    launch_clock_port = clock_pin(design[launch_cell], clock)
    capture_clock_port = clock_pin(design[cell_name], clock)
    credit = 0
    if launch_clock_port and capture_clock_port:
        credit = common_credit(clock, launch_cell, launch_clock_port, cell_name, capture_clock_port)
    worst.append({
        "clock": clock,
        "slack_ns": ns(slack),
        "slack_with_common_path_credit_ns": ns(slack + credit),
        "slack_fast_corner_ns": ns(fast),
        "launch": path[0],
        "launch_kind": start["kind"],
        "launch_clock_min_ns": ns(start["insertion"][0]),
        "clock_to_out_min_ns": ns(start["cq"][0]),
        "data_arrival_min_ns": ns(arrival),
        "capture": "%s.%s" % (cell_name, port),
        "capture_kind": end["kind"],
        "capture_clock_max_ns": ns(capture),
        "hold_max_ns": ns(hold),
        "clock_to_out_value": "min" if start["cq"][0] != start["cq"][1] else "single value",
        "hold_value": "max" if end["hold"][0] != end["hold"][1] else "single value",
        "model": "launch %s, capture %s" % (start["model"], end["model"]),
        "path": path + ["%s.%s" % (cell_name, port)],
    })

# ---------------------------------------------------------------------------
# Setup endpoints
# ---------------------------------------------------------------------------

# For information beside nextpnr's own timing, which reports one path a
# clock: every endpoint whose max data arrival (clock-to-out, routing and
# logic at max, launch and capture insertion excluded) plus setup exceeds
# the period of its clock, counted per clock and per unit (the first two
# levels of the hierarchical name, three for a lane), with the unit of the
# start of each failing endpoint's worst path, and the worst path into each
# unit with the arrival and tile of every step.


def unit_of(cell_name):
    parts = re.sub(r"\[\d+\]", "[]", cell_name).split(".")
    unit = ".".join(parts[:3]) if parts[0].startswith("lane") else ".".join(parts[:2])
    return re.sub(r"(_TRELLIS|_LUT4|_CCU2|\$).*", "", unit)


def trace_timed(net_name, clock):
    """The max path into net_name with the arrival (ns) and tile of each step."""
    steps = []
    cursor = net_name
    for _ in range(100000):
        origin = tags[cursor][clock][1]
        cell = cells[origin[1]]
        loc = ctx.getBelLocation(cell.bel) if cell.bel is not None else None
        where = "(%d,%d)" % (loc.x, loc.y) if loc is not None else ""
        port = origin[2] if origin[0] == "start" else origin[3]
        steps.append("%7.2f %s.%s %s" % (ns(tags[cursor][clock][0]), origin[1], port, where))
        if origin[0] == "start":
            break
        cursor = design[origin[1]].inputs[origin[2]]
    steps.reverse()
    return steps


setup_clocks = {}
unit_worst = {}
for required, net_name, clock, cell_name, port in setup_paths:
    mhz = constraints.get(clock)
    if not mhz:
        continue
    slack = int(round(1e6 / mhz)) - required
    entry = setup_clocks.setdefault(clock, {"clock": clock, "constraint_mhz": mhz, "endpoints": 0,
                                            "failing": 0, "worst_slack_ns": None,
                                            "failing_by_unit": {}, "worst": []})
    entry["endpoints"] += 1
    if entry["worst_slack_ns"] is None or ns(slack) < entry["worst_slack_ns"]:
        entry["worst_slack_ns"] = ns(slack)
    if slack < 0:
        entry["failing"] += 1
        unit = unit_of(cell_name)
        entry["failing_by_unit"][unit] = entry["failing_by_unit"].get(unit, 0) + 1
        entry["worst"].append((slack, "%s.%s" % (cell_name, port), net_name))
        start_unit = unit_of(trace(net_name, clock, 1)[0].rsplit(".", 1)[0])
        entry.setdefault("failing_by_start_unit", {})
        entry["failing_by_start_unit"][start_unit] = entry["failing_by_start_unit"].get(start_unit, 0) + 1
        key = (clock, unit)
        if key not in unit_worst or slack < unit_worst[key][0]:
            unit_worst[key] = (slack, cell_name, port, net_name)
for (clock, unit), (slack, cell_name, port, net_name) in unit_worst.items():
    setup_clocks[clock].setdefault("worst_by_unit", {})[unit] = {
        "slack_ns": ns(slack), "endpoint": "%s.%s" % (cell_name, port),
        "path": trace_timed(net_name, clock)}
for entry in setup_clocks.values():
    entry["worst"].sort()
    entry["worst"] = [{"slack_ns": ns(slack), "endpoint": endpoint,
                       "path": trace(net_name, entry["clock"], 1)}
                      for slack, endpoint, net_name in entry["worst"][:worst_count]]
setup_report = {
    "format": "hsi-setup-1",
    "notes": "data arrival max + setup max against the period, clock insertion excluded; "
             "for information, nextpnr's report is the timing result",
    "per_clock": sorted(setup_clocks.values(), key=lambda item: item["clock"]),
}

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

notes = {
    "units": "ns",
    "delay_model": "nextpnr-ecp5 speed grade %s: pip min/max of the routed nets, cell arcs and "
                   "setup/hold min/max from the same timing database as the chip database" % speed_grade,
    "crossing_delay": "data path only: clock-to-out max + routing max + logic max, launch and "
                      "capture clock insertion excluded",
    "hold_arrival": "launch clock insertion min + clock-to-out min + routing min + logic min",
    "hold_required": "capture clock insertion max + hold max of the destination",
    "hold_fast_corner": "for information: every delay and the hold time at their min values",
    "common_path_credit": "max - min of the clock pips shared by launch and capture, listed "
                          "paths only, not used by the check",
    "single_values": "I/O registers (0.5 ns clock to out, 0.1 ns setup, 0 hold) and block RAM "
                     "(equal min and max in the database) have one value",
    "global_nets": "nextpnr times global nets as zero delay, the clock insertion here is the sum "
                   "of the routed pips",
    "async_reg": async_source,
    "extra_capture_skew_ns": ns(extra_skew),
}

crossing_report = {
    "format": "hsi-crossings-1",
    "stage": stage,
    "notes": notes,
    "route_check": route_check,
    "clocks": clock_report,
    "start_points": len(starts),
    "end_points": len(ends),
    "crossings": crossings,
    "inputs": inputs,
}
hold_report = {
    "format": "hsi-hold-1",
    "notes": notes,
    "route_check": route_check,
    "clocks": clock_report,
    "endpoints_analysed": hold_endpoints,
    "per_clock": sorted(per_clock.values(), key=lambda item: item["clock"]),
    "worst_slack_ns": ns(hold_paths[0][0]) if hold_paths else None,
    "worst_paths": worst,
}


def write(name, content):
    target = os.path.join(run_dir, name)
    with open(target + ".tmp", "w") as handle:
        json.dump(content, handle, indent=1)
    os.replace(target + ".tmp", target)


write("crossings.json", crossing_report)
if stage == "routed":
    write("hold.json", hold_report)
    write("setup.json", setup_report)

# Per-instance arcs, compared with the SDF of the same run
if dump_arcs:
    arcs_out = {"cells": {}, "routes": []}
    for name, arcs in comb_arcs.items():
        for in_port, out_port, delay in arcs:
            arcs_out["cells"].setdefault(name, []).append(["iopath", in_port, out_port, delay[0], delay[1]])
    for (name, port), start in starts.items():
        if start["kind"] in ("ff", "ram", "io_register"):
            arcs_out["cells"].setdefault(name, []).append(["iopath", clock_pin(design[name], start["clock"]),
                                                           port, start["cq"][0], start["cq"][1]])
    for (name, port), end in ends.items():
        arcs_out["cells"].setdefault(name, []).append(["setuphold", port, end["setup"][0], end["setup"][1],
                                                       end["hold"][0], end["hold"][1]])
    for (net_name, cell_name, port), (low, high, _) in route_table.items():
        driver = nets[net_name].driver
        arcs_out["routes"].append([driver.cell.name, driver.port, cell_name, port, low, high])
    write("timing-arcs.json", arcs_out)

if stage == "packed":
    print("post_route.py: packed netlist, %d crossings, %d inputs, %.0f s"
          % (len(crossings), len(inputs), time.time() - started))
else:
    print("post_route.py: %d crossings, %d inputs, %d hold endpoints, worst hold slack %s ns, %.0f s"
          % (len(crossings), len(inputs), hold_endpoints, hold_report["worst_slack_ns"],
             time.time() - started))
