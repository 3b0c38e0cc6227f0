#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# timing_cases.sh
# Crossing and hold checks on good and bad cases
# ---------------------------------------------------------------------------
set -uo pipefail
cd "$(dirname "$0")/.."

cases=tests/cases/timing
out=${1:-build/timing/cases}
mkdir -p "$out"
failures=0

# Expect pass (exit 0) or fail (exit 1 with a FAIL line, not a crash)
expect() {
  local want=$1 label=$2
  shift 2
  "$@" > "$out/$label.txt" 2>&1
  local got=$?
  if [ "$want" = fail ] && [ $got -eq 1 ] && ! grep -q "^FAIL" "$out/$label.txt"; then
    got=crash
  fi
  if { [ "$want" = pass ] && [ "$got" = 0 ]; } || { [ "$want" = fail ] && [ "$got" = 1 ]; }; then
    echo "ok    $label: $want as expected"
  else
    echo "ERROR $label: expected $want, exit code $got"
    failures=$((failures + 1))
  fi
  grep -E "^(FAIL|PASS)" "$out/$label.txt" | head -4 | sed 's/^/      /'
}

# Synthesis, place and route
# Arguments: design, run name, LPF, then extra nextpnr options. Variables
# for flow/post_route.py come in through the environment of the call.
build() {
  local design=$1 run=$2 lpf=$3
  shift 3
  mkdir -p "$out/$run"
  yosys -q -l "$out/$run/synth.log" -p "read_slang rtl/common/hsi_sync.sv $cases/$design.sv --top $design; \
    synth_ecp5 -nowidelut -top $design -json $out/$run/$design.json" || return 1
  HSI_RUN_DIR="$out/$run" HSI_NETLIST="$out/$run/$design.json" HSI_TIMING_ARCS=1 \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf "$lpf" --lpf-allow-unconstrained \
    --json "$out/$run/$design.json" --seed 1 --placer static --router router2 "$@" \
    --post-route flow/post_route.py --sdf "$out/$run/$design.sdf" \
    --log "$out/$run/pnr.log" > /dev/null 2>&1
}

# Packed netlist, before placement (flow/list_crossings.py)
packed() {
  local design=$1 run=$2
  mkdir -p "$out/$run-packed"
  HSI_RUN_DIR="$out/$run-packed" HSI_NETLIST="$out/$run/$design.json" \
    nextpnr-ecp5 --85k --package CABGA554 --speed 7 --lpf $cases/cases.lpf --lpf-allow-unconstrained \
    --json "$out/$run/$design.json" --run flow/list_crossings.py \
    --log "$out/$run-packed/pnr.log" > /dev/null 2>&1
}

build cdc_good good $cases/cases.lpf || { echo "ERROR build of cdc_good failed"; exit 1; }
build cdc_bad bad $cases/cases.lpf || { echo "ERROR build of cdc_bad failed"; exit 1; }
build hold_routed routed $cases/hold_routed.lpf --pre-place $cases/hold_routed_place.py \
  || { echo "ERROR build of hold_routed failed"; exit 1; }
HSI_HOLD_SKEW_NS=1.5 build cdc_good skew $cases/cases.lpf || { echo "ERROR skewed build failed"; exit 1; }
packed cdc_good good || { echo "ERROR packed list of cdc_good failed"; exit 1; }
packed cdc_bad bad || { echo "ERROR packed list of cdc_bad failed"; exit 1; }

# Delay model against the SDF of the same run
expect pass model-good python3 scripts/check_timing_model.py "$out/good/timing-arcs.json" "$out/good/cdc_good.sdf"
expect pass model-bad python3 scripts/check_timing_model.py "$out/bad/timing-arcs.json" "$out/bad/cdc_bad.sdf"
expect pass model-routed python3 scripts/check_timing_model.py "$out/routed/timing-arcs.json" "$out/routed/hold_routed.sdf"
python3 -c "
import json, sys
arcs = json.load(open(sys.argv[1]))
name = sorted(arcs['cells'])[0]
arcs['cells'][name][0][-1] += 1
json.dump(arcs, open(sys.argv[2], 'w'))
" "$out/good/timing-arcs.json" "$out/altered-arcs.json"
expect fail model-altered python3 scripts/check_timing_model.py "$out/altered-arcs.json" "$out/good/cdc_good.sdf"

# Crossings
expect pass cdc-good python3 scripts/check_cdc.py "$out/good/crossings.json" --list $cases/cdc_good.crossings.txt
expect fail cdc-bare-bus python3 scripts/check_cdc.py "$out/bad/crossings.json" --list $cases/cdc_good.crossings.txt
expect fail cdc-over-bound python3 scripts/check_cdc.py "$out/good/crossings.json" --list $cases/cdc_tight.crossings.txt
expect fail cdc-stale-entry python3 scripts/check_cdc.py "$out/good/crossings.json" --list $cases/cdc_stale.crossings.txt
expect fail cdc-unlisted-input python3 scripts/check_cdc.py "$out/good/crossings.json" --list $cases/cdc_noinput.crossings.txt
expect fail cdc-missing-report python3 scripts/check_cdc.py "$out/none/crossings.json" --list $cases/cdc_good.crossings.txt
head -c 300 "$out/good/crossings.json" > "$out/truncated-crossings.json"
expect fail cdc-unparsable-report python3 scripts/check_cdc.py "$out/truncated-crossings.json" --list $cases/cdc_good.crossings.txt

# Crossings of the packed netlist
same_crossings() {
  python3 -c "
import json, sys
def pins(path):
    report = json.load(open(path))
    found = [(c['source_clock'], c['destination_clock'], c['destination'], c['destination_pin'],
              tuple(c['sources'])) for c in report['crossings']]
    found += [('input', c['destination_clock'], c['destination'], c['destination_pin'],
               tuple(c['sources'])) for c in report['inputs']]
    return sorted(found)
routed, packed = pins(sys.argv[1]), pins(sys.argv[2])
if routed != packed:
    print('FAIL routed %d crossings and inputs, packed %d' % (len(routed), len(packed)))
    sys.exit(1)
print('PASS routed and packed netlists have the same %d crossings and inputs' % len(routed))
" "$@"
}
expect pass packed-same-good same_crossings "$out/good/crossings.json" "$out/good-packed/crossings.json"
expect pass packed-same-bad same_crossings "$out/bad/crossings.json" "$out/bad-packed/crossings.json"
expect pass cdc-packed-good python3 scripts/check_cdc.py --packed "$out/good-packed/crossings.json" --list $cases/cdc_good.crossings.txt
expect fail cdc-packed-bare-bus python3 scripts/check_cdc.py --packed "$out/bad-packed/crossings.json" --list $cases/cdc_good.crossings.txt
expect fail cdc-packed-stale-entry python3 scripts/check_cdc.py --packed "$out/good-packed/crossings.json" --list $cases/cdc_stale.crossings.txt
expect fail cdc-packed-as-routed python3 scripts/check_cdc.py "$out/good-packed/crossings.json" --list $cases/cdc_good.crossings.txt
expect fail cdc-routed-as-packed python3 scripts/check_cdc.py --packed "$out/good/crossings.json" --list $cases/cdc_good.crossings.txt

# Hold
expect pass hold-good python3 scripts/check_hold.py "$out/good/hold.json"
expect pass hold-bad-design python3 scripts/check_hold.py "$out/bad/hold.json"
expect fail hold-routed-clock python3 scripts/check_hold.py "$out/routed/hold.json"
expect fail hold-skewed python3 scripts/check_hold.py "$out/skew/hold.json"
expect fail hold-missing-report python3 scripts/check_hold.py "$out/none/hold.json"
head -c 300 "$out/good/hold.json" > "$out/truncated-hold.json"
expect fail hold-unparsable-report python3 scripts/check_hold.py "$out/truncated-hold.json"
python3 -c "
import json, sys
report = json.load(open(sys.argv[1]))
report.update(endpoints_analysed=0, per_clock=[], worst_paths=[], worst_slack_ns=None)
json.dump(report, open(sys.argv[2], 'w'))
" "$out/good/hold.json" "$out/empty-hold.json"
expect fail hold-no-paths python3 scripts/check_hold.py "$out/empty-hold.json"

if [ $failures -ne 0 ]; then
  echo "$failures demonstrations did not behave as expected"
  exit 1
fi
echo "every demonstration behaved as expected"
