#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_cdc.py
# Check routed clock crossings against the crossing list
# ---------------------------------------------------------------------------

import argparse
import json
import re
import sys

kinds = {
    "sync2": "two-flop synchronizer first stage",
    "gray": "Gray-coded pointer into a two-flop synchronizer",
    "held": "held data captured under a synchronized toggle",
    "reset": "asynchronous assertion of a reset synchronizer",
}
input_kinds = {
    "sync2": "two-flop synchronizer first stage",
    "reset": "asynchronous reset",
    "io": "sampled on a clock that the board relates to the pin",
}
data_pins = {"DI", "M"}
synchronizer_name = re.compile(r"(^|[./])meta(_TRELLIS_FF_Q(_\d+)?)?$")


class ListError(Exception):
    pass


# ---------------------------------------------------------------------------
# Crossing list
# ---------------------------------------------------------------------------

def read_list(path):
    clocks = []
    entries = []
    inputs = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.split("#", 1)[0].strip()
            if not text:
                continue
            fields = text.split()
            where = "%s:%d" % (path, number)
            try:
                if fields[0] == "clock" and len(fields) == 4:
                    clocks.append({"domain": fields[1], "net": re.compile(fields[2]),
                                   "mhz": float(fields[3]), "where": where})
                elif fields[0] == "cross" and len(fields) == 6:
                    _, source, destination, pattern, kind, bound = fields
                    if kind not in kinds:
                        raise ListError("%s: unknown kind '%s'" % (where, kind))
                    by_source = pattern.startswith("<-")
                    entries.append({"source": source, "destination": destination,
                                    "pattern": re.compile(pattern[2:] if by_source else pattern),
                                    "by_source": by_source, "text": pattern,
                                    "kind": kind, "bound": float(bound), "where": where,
                                    "matches": 0, "worst": 0.0, "through_logic": 0})
                elif fields[0] == "input" and len(fields) == 5:
                    _, source, destination, pattern, kind = fields
                    if kind not in input_kinds:
                        raise ListError("%s: unknown input kind '%s'" % (where, kind))
                    inputs.append({"source": re.compile(source), "destination": destination,
                                   "pattern": re.compile(pattern), "text": source + " " + pattern,
                                   "kind": kind, "where": where, "matches": 0})
                else:
                    raise ListError("%s: cannot parse '%s'" % (where, text))
            except (ValueError, re.error) as error:
                raise ListError("%s: %s" % (where, error))
    if not clocks or not entries:
        raise ListError("%s: no clock or no cross lines" % path)
    return clocks, entries, inputs


# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

def domain_of(net, clocks):
    for clock in clocks:
        if clock["net"].fullmatch(net):
            return clock["domain"]
    return None


def matches(entry, name, sources):
    """A pattern starting with "<-" must find every source register instead."""
    if entry["by_source"]:
        return all(entry["pattern"].search(source) for source in sources)
    return entry["pattern"].search(name) is not None


def structure_errors(crossing, kind):
    errors = []
    pin = crossing["destination_pin"]
    if kind in ("sync2", "gray"):
        if crossing["destination_type"] != "TRELLIS_FF" or pin not in data_pins:
            errors.append("destination is not a flip-flop data pin")
        if not (crossing["destination_async_reg"] or synchronizer_name.search(crossing["destination"])):
            errors.append("destination has no async_reg attribute and is not a meta register")
        if crossing["source_count"] != 1:
            errors.append("%d source registers, one expected" % crossing["source_count"])
    elif kind == "reset":
        if crossing["destination_kind"] != "ff_async_reset":
            errors.append("destination pin is not an asynchronous reset")
    return errors


def main():
    parser = argparse.ArgumentParser(description="Check routed clock crossings")
    parser.add_argument("report", help="crossings.json written by flow/post_route.py")
    parser.add_argument("--list", default="constraints/crossings.txt", help="crossing list")
    parser.add_argument("--packed", action="store_true",
                        help="report of the packed netlist, every check but the routed delays")
    args = parser.parse_args()
    stage = "packed" if args.packed else "routed"

    try:
        clocks, entries, input_entries = read_list(args.list)
    except (OSError, ListError) as error:
        print("FAIL crossing list: %s" % error)
        return 1
    try:
        with open(args.report) as handle:
            report = json.load(handle)
        if report.get("format") != "hsi-crossings-1":
            raise ValueError("format is %r" % report.get("format"))
        if report.get("stage") != stage:
            raise ValueError("stage is %r, %s expected" % (report.get("stage"), stage))
        crossings = report["crossings"]
        input_paths = report["inputs"]
        report_clocks = [clock["net"] for clock in report["clocks"]]
        route_check = report["route_check"]
    except (OSError, ValueError, KeyError, TypeError) as error:
        print("FAIL report %s: %s" % (args.report, error))
        return 1

    failures = []
    notes = []
    if stage == "routed" and route_check.get("mismatched", 1) != 0:
        failures.append("route delays differ from nextpnr on %s sinks" % route_check.get("mismatched"))
    if stage == "routed" and route_check.get("compared", 0) == 0:
        failures.append("no routed connection was compared with nextpnr")
    periods = {clock["domain"]: 1000.0 / clock["mhz"] for clock in clocks}

    for net in report_clocks:
        if domain_of(net, clocks) is None:
            failures.append("clock net %s matches no clock line" % net)
    for entry in entries:
        for side in ("source", "destination"):
            if entry[side] not in periods:
                failures.append("%s: unknown domain %s" % (entry["where"], entry[side]))
        if entry["source"] in periods and entry["destination"] in periods:
            limit = min(periods[entry["source"]], periods[entry["destination"]])
            if entry["bound"] > limit + 0.0005:
                failures.append("%s: bound %.3f ns is above one period of the faster clock (%.3f ns)"
                                % (entry["where"], entry["bound"], limit))

    for crossing in crossings:
        source = domain_of(crossing["source_clock"], clocks)
        destination = domain_of(crossing["destination_clock"], clocks)
        name = "%s.%s" % (crossing["destination"], crossing["destination_pin"])
        match = None
        for entry in entries:
            if (entry["source"] == source and entry["destination"] == destination
                    and matches(entry, name, crossing["sources"])):
                match = entry
                break
        if match is None:
            delay = "" if args.packed else " (%.3f ns)" % crossing["delay_max_ns"]
            failures.append("unlisted crossing %s -> %s at %s from %s%s"
                            % (source, destination, name, crossing["worst_source"], delay))
            continue
        match["matches"] += 1
        if not args.packed:
            match["worst"] = max(match["worst"], crossing["delay_max_ns"])
            if crossing["delay_max_ns"] > match["bound"]:
                failures.append("%s: %s arrives in %.3f ns, bound %.3f ns"
                                % (match["where"], name, crossing["delay_max_ns"], match["bound"]))
        for error in structure_errors(crossing, match["kind"]):
            failures.append("%s: %s %s" % (match["where"], name, error))
        if match["kind"] in ("sync2", "gray") and crossing["logic_cells"]:
            match["through_logic"] += 1

    for path in input_paths:
        destination = domain_of(path["destination_clock"], clocks)
        name = "%s.%s" % (path["destination"], path["destination_pin"])
        match = None
        for entry in input_entries:
            if (entry["destination"] == destination and entry["pattern"].search(name)
                    and all(entry["source"].search(source) for source in path["sources"])):
                match = entry
                break
        if match is None:
            failures.append("unlisted input %s -> %s at %s" % (",".join(path["sources"]), destination, name))
            continue
        match["matches"] += 1
        kind = match["kind"]
        if kind == "io":
            continue
        for error in structure_errors(path, kind):
            failures.append("%s: %s %s" % (match["where"], name, error))

    # A synchronizer whose one source passes a LUT (a local clear, for
    # example) cannot glitch from the source side, so it is noted only.
    for entry in entries:
        if entry["through_logic"]:
            notes.append("%s: %d of %d pins see their one source through logic"
                         % (entry["where"], entry["through_logic"], entry["matches"]))

    for entry in entries + input_entries:
        if entry["matches"] == 0:
            failures.append("%s: entry %s matches no crossing" % (entry["where"], entry["text"]))

    # Summary
    print("%-8s %-8s %-6s %-44s %7s %9s %9s" % ("Source", "Dest", "Kind", "Pattern", "Matches",
                                              "Worst ns", "Bound ns"))
    for entry in entries:
        worst = "-" if args.packed else "%.3f" % entry["worst"]
        print("%-8s %-8s %-6s %-44s %7d %9s %9.3f" % (entry["source"], entry["destination"],
                                                      entry["kind"], entry["text"][:44],
                                                      entry["matches"], worst, entry["bound"]))
    for entry in input_entries:
        print("%-8s %-8s %-6s %-44s %7d" % ("input", entry["destination"], entry["kind"],
                                            entry["text"][:44], entry["matches"]))
    print("%d crossings and %d input paths in the report, %d list entries"
          % (len(crossings), len(input_paths), len(entries) + len(input_entries)))
    for note in notes:
        print("NOTE " + note)
    for failure in failures:
        print("FAIL " + failure)
    if failures:
        return 1
    if args.packed:
        print("PASS every crossing of the packed netlist is listed and has its structure, "
              "no delay checked")
    else:
        print("PASS every crossing is listed, has its structure and meets its bound")
    return 0


if __name__ == "__main__":
    sys.exit(main())
