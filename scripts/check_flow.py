#!/usr/bin/env python3
# ---------------------------------------------------------------------------
# check_flow.py
# Sign-off runs place with regions and relax nothing
# ---------------------------------------------------------------------------
"""Usage: check_flow.py [--makefile PATH] [--pnr PATH] [--release PATH]

The sign-off targets of the Makefile (pnr-regions, pnr-seeds, bitstream) and
the make calls of flow/release.sh are followed through prerequisites and
$(MAKE) calls to every flow/pnr.sh command they reach. Each such command
must set PNR_REGIONS=1 and PNR_DIAGNOSTIC=0, pnr-seeds and bitstream must
reach one, and bitstream must pack the configuration of that run. No
recipe on the way and no line of the release script may carry an option
that lets nextpnr pass a failed check (an allow option or --force), or
PNR_REGIONS=0 or PNR_DIAGNOSTIC=1. The release must call pnr-seeds and
bitstream and must not call nextpnr or flow/pnr.sh itself.

flow/pnr.sh is then run with a stub nextpnr-ecp5 and stub python3 under
the settings of each sign-off command: nextpnr must be called with the
floorplan hook and without a relaxing option, also when PNR_OPTIONS asks
for one, which pnr.sh must refuse or drop.
"""
import argparse
import os
import re
import shlex
import subprocess
import sys
import tempfile
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SIGNOFF = ["pnr-regions", "pnr-seeds", "bitstream"]
RELAXING = re.compile(r"--[\w-]*allow[\w-]*|--force\b|PNR_REGIONS=0|PNR_DIAGNOSTIC=1")
NEXTPNR_RELAXING = re.compile(r"^--[\w-]*allow[\w-]*$|^--force$|^-f$")
SHELL_WORD = re.compile(r"""[^\s;&|<>"']+(?:(?:"[^"]*"|'[^']*')[^\s;&|<>"']*)*|[;&|<>]+""")
SHELL_BREAKS = {"do", "then", "fi", "done"}


def shell_words(text):
    """Words of a shell line, quotes kept, operators as words of their own."""
    return SHELL_WORD.findall(text)


# ---------------------------------------------------------------------------
# Makefile
# ---------------------------------------------------------------------------

def read_makefile(path):
    variables = {}
    rules = {}
    current = None
    lines = Path(path).read_text().splitlines()
    joined = []
    for line in lines:
        if joined and joined[-1].endswith("\\"):
            joined[-1] = joined[-1][:-1] + " " + line.strip()
        else:
            joined.append(line)
    for line in joined:
        if line.startswith("\t"):
            if current is not None:
                rules[current]["recipe"].append(line.strip())
            continue
        text = line.split("#", 1)[0].rstrip()
        if not text:
            continue
        assignment = re.match(r"^(\w+)\s*(:=|\?=|=)\s*(.*)$", text)
        if assignment:
            variables.setdefault(assignment.group(1), assignment.group(3).strip())
            current = None
            continue
        rule = re.match(r"^([\w.$()/%-]+(?:\s+[\w.$()/%-]+)*)\s*:(?!=)\s*(.*)$", text)
        if rule:
            for target in rule.group(1).split():
                rules[target] = {"prerequisites": rule.group(2).split(), "recipe": []}
            targets = rule.group(1).split()
            current = targets[0] if len(targets) == 1 else None
            continue
        current = None
    return variables, rules


def expand(text, variables, depth=0):
    if depth > 10:
        return text
    result = re.sub(r"\$\((\w+)\)",
                    lambda match: variables.get(match.group(1), match.group(0)), text)
    return result if result == text else expand(result, variables, depth + 1)


def make_calls(line, command=r"\$\(MAKE\)"):
    """Targets named by each make call of a line."""
    found = []
    for match in re.finditer(command, line):
        for word in shell_words(line[match.end():]):
            if word in SHELL_BREAKS or re.fullmatch(r"[;&|<>]+|\d", word):
                break
            if word.startswith("-") or "=" in word:
                continue
            found.append(word)
    return found


def pnr_commands(line):
    """Settings and arguments of every flow/pnr.sh call of a recipe line."""
    commands = []
    for statement in re.split(r";|&&|\|\||\bthen\b|\bdo\b", line):
        words = shell_words(statement)
        for index, word in enumerate(words):
            if word.endswith("flow/pnr.sh"):
                settings = dict(item.split("=", 1) for item in words[:index] if "=" in item)
                commands.append({"settings": settings, "arguments": words[index + 1:],
                                 "text": statement.strip()})
    return commands


def reach(target, rules, seen=None):
    """Every target whose recipe runs for target, target first."""
    seen = [] if seen is None else seen
    if target in seen or target not in rules:
        return seen
    seen.append(target)
    for prerequisite in rules[target]["prerequisites"]:
        reach(prerequisite, rules, seen)
    for line in rules[target]["recipe"]:
        for called in make_calls(line):
            reach(called, rules, seen)
    return seen


def check_targets(origin, targets, variables, rules, failures):
    """Rules for every target reached from a sign-off target; its runs."""
    runs = []
    for target in targets:
        for called in reach(target, rules):
            for line in rules[called]["recipe"]:
                for match in RELAXING.finditer(line):
                    failures.append(f"{origin}: target {called} passes {match.group(0)}")
                for command in pnr_commands(line):
                    settings = command["settings"]
                    signoff = True
                    if settings.get("PNR_REGIONS") != "1":
                        failures.append(f"{origin}: target {called} places without the copy regions "
                                        f"(no PNR_REGIONS=1): {command['text']}")
                        signoff = False
                    if settings.get("PNR_DIAGNOSTIC") != "0":
                        failures.append(f"{origin}: target {called} does not set PNR_DIAGNOSTIC=0, "
                                        f"so a diagnostic setting of the caller reaches it")
                        signoff = False
                    arguments = command["arguments"]
                    output = expand(arguments[1], variables) if len(arguments) > 1 else None
                    runs.append({"settings": settings, "output": output, "target": called,
                                 "signoff": signoff})
    return runs


# ---------------------------------------------------------------------------
# flow/pnr.sh with stub tools
# ---------------------------------------------------------------------------

def run_stubbed(script, settings, work):
    """nextpnr-ecp5 arguments of one run of script, None when not called."""
    stubs = work / "bin"
    stubs.mkdir(exist_ok=True)
    log = work / "nextpnr-arguments.txt"
    log.unlink(missing_ok=True)
    (stubs / "nextpnr-ecp5").write_text(f'#!/bin/sh\nprintf "%s\\n" "$@" > {shlex.quote(str(log))}\n')
    (stubs / "python3").write_text("#!/bin/sh\nexit 0\n")
    for stub in stubs.iterdir():
        stub.chmod(0o755)
    environment = {key: value for key, value in os.environ.items() if not key.startswith("PNR_")}
    environment.update(settings)
    environment["PATH"] = f"{stubs}:{environment.get('PATH', '')}"
    netlist = work / "synth" / "hsi_top.json"
    netlist.parent.mkdir(exist_ok=True)
    netlist.write_text("{}")
    result = subprocess.run(["bash", str(script), str(netlist), str(work / "run"), "1"], cwd=ROOT,
                            env=environment, capture_output=True, text=True, timeout=120)
    arguments = log.read_text().splitlines() if log.is_file() else None
    return result.returncode, arguments


def check_script(script, runs, failures):
    settings_seen = [{"PNR_REGIONS": "1", "PNR_DIAGNOSTIC": "0"}]
    for run in runs:
        if run["settings"] not in settings_seen:
            settings_seen.append(run["settings"])
    with tempfile.TemporaryDirectory() as folder:
        work = Path(folder)
        for settings in settings_seen:
            label = " ".join(f"{key}={value}" for key, value in sorted(settings.items())) or "no settings"
            code, arguments = run_stubbed(script, settings, work)
            if arguments is None:
                failures.append(f"{script} ({label}): nextpnr-ecp5 was not called, exit {code}")
                continue
            pairs = list(zip(arguments, arguments[1:]))
            if ("--pre-place", "flow/floorplan.py") not in pairs:
                failures.append(f"{script} ({label}): nextpnr runs without flow/floorplan.py")
            for argument in arguments:
                if NEXTPNR_RELAXING.match(argument):
                    failures.append(f"{script} ({label}): nextpnr gets {argument}")
            for option in ("--timing-allow-fail", "--force"):
                hostile = dict(settings, PNR_OPTIONS=option)
                code, arguments = run_stubbed(script, hostile, work)
                if arguments is not None and option in arguments:
                    failures.append(f"{script} ({label}): PNR_OPTIONS={option} reaches nextpnr")


# ---------------------------------------------------------------------------
# Release script
# ---------------------------------------------------------------------------

def check_release(path, variables, rules, failures):
    runs = []
    called = set()
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.split("#", 1)[0] if line.lstrip().startswith("#") else line
        for match in RELAXING.finditer(text):
            failures.append(f"{path}:{number}: passes {match.group(0)}")
        if re.search(r"nextpnr-ecp5|flow/pnr\.sh", text):
            failures.append(f"{path}:{number}: runs place and route outside the sign-off targets")
        if re.search(r"\bmake\b", text):
            for target in make_calls(text, r"\bmake\b"):
                if target not in rules:
                    failures.append(f"{path}:{number}: make target {target} is not in the Makefile")
                    continue
                called.add(target)
                runs += check_targets(f"{path}:{number}", [target], variables, rules, failures)
    for target in ("pnr-seeds", "bitstream"):
        if target not in called:
            failures.append(f"{path}: the release does not run make {target}")
    return runs


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Check the sign-off flow settings")
    parser.add_argument("--makefile", default=str(ROOT / "Makefile"))
    parser.add_argument("--pnr", default=str(ROOT / "flow" / "pnr.sh"))
    parser.add_argument("--release", default=str(ROOT / "flow" / "release.sh"))
    args = parser.parse_args()

    failures = []
    try:
        variables, rules = read_makefile(args.makefile)
        runs = []
        for target in SIGNOFF:
            if target not in rules:
                failures.append(f"{args.makefile}: no target {target}")
                continue
            found = check_targets(target, [target], variables, rules, failures)
            if target != "pnr-regions" and not found:
                failures.append(f"{target}: reaches no flow/pnr.sh run")
            if target == "bitstream":
                outputs = {run["output"] for run in found if run["signoff"]}
                packed = [expand(word, variables) for line in rules[target]["recipe"]
                          if "ecppack" in line for word in line.split() if word.endswith(".config")]
                if not packed:
                    failures.append("bitstream: no ecppack of a .config file")
                for config in packed:
                    if os.path.dirname(config) not in outputs:
                        failures.append(f"bitstream: packs {config}, which no sign-off run writes")
            runs += found
        runs += check_release(args.release, variables, rules, failures)
        check_script(args.pnr, runs, failures)
    except (OSError, subprocess.SubprocessError, UnicodeDecodeError) as error:
        failures.append(f"cannot read or run the flow: {error}")

    for failure in dict.fromkeys(failures):
        print("FAIL " + failure)
    if failures:
        return 1
    print("PASS every sign-off run places with the copy regions and relaxes no check")
    return 0


if __name__ == "__main__":
    sys.exit(main())
