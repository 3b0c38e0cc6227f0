#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# pnr.sh
# Place and route one seed, then report
# ---------------------------------------------------------------------------
set -euo pipefail

json=$1
out=$2
seed=$3
mkdir -p "$out"

# Results of an earlier run in this folder must not stand for this one.
rm -f "$out"/{status,checks.txt,summary.txt,util.txt,nextpnr.out,pnr.log,report.json} \
      "$out"/{placed.json,placed-before-route.json,placement.png,hsi_top.config,hsi_top.bit} \
      "$out"/{crossings.json,hold.json,setup.json,floorplan.txt,votes.txt,cdc.txt,hold.txt,pins.txt}

# Run settings
# A sign-off run fixes each triplicated copy in its own region before
# placement (flow/floorplan.py). Without --timing-allow-fail nextpnr exits
# nonzero on a missed clock, but it still runs the post-route script and
# writes its report, netlist and configuration. PNR_REGIONS=0 and
# PNR_DIAGNOSTIC=1, which adds the option, make a diagnostic run that
# checks.txt fails. PNR_PLACEMENT routes a placed netlist of an earlier run
# of the same input again (with PNR_REGIONS=0). PNR_RESET_GLOBALS=1, in a
# diagnostic run only, moves the LSR pins of the two largest resets onto
# globals (flow/promote_resets.py), because flow/post_route.py does not yet
# follow a path through a DCCA that drives no clock pin.
regions=${PNR_REGIONS:-1}
diagnostic=${PNR_DIAGNOSTIC:-0}
placer=${PNR_PLACER:-static}
options=(${PNR_OPTIONS:-})
hooks=(--pre-pack flow/trim_carry_ends.py)
if [[ "${PNR_RESET_GLOBALS:-0}" == 1 ]]; then
  [[ "$diagnostic" == 1 ]] || { echo "pnr.sh: PNR_RESET_GLOBALS needs PNR_DIAGNOSTIC=1" >&2; exit 1; }
  hooks+=(--pre-pack flow/promote_resets.py)
fi
if [[ "$regions" == 1 ]]; then
  hooks+=(--pre-place flow/floorplan.py)
fi
if [[ -n "${PNR_PLACEMENT:-}" ]]; then
  [[ "$regions" == 1 ]] && { echo "pnr.sh: PNR_PLACEMENT needs PNR_REGIONS=0" >&2; exit 1; }
  placer=heap
  hooks+=(--pre-place flow/lock_placement.py)
fi
relaxing='allow|force|(^| )-f( |$)'
if [[ "$diagnostic" == 1 ]]; then
  options+=(--timing-allow-fail)
elif [[ " ${options[*]} " =~ $relaxing ]]; then
  echo "pnr.sh: PNR_OPTIONS '${options[*]}' relaxes a check, only PNR_DIAGNOSTIC=1 may" >&2
  exit 1
fi

# Buffers on copy inputs fed by shared carry chains
python3 flow/buffer_copy_inputs.py "$json" "$out/hsi_top_buffered.json" > "$out/buffer.txt" || exit 1
cat "$out/buffer.txt"

# Place and route
HSI_RUN_DIR="$out" HSI_NETLIST="$json" HSI_PLACEMENT="${PNR_PLACEMENT:-}" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --lpf constraints/hsi.lpf --json "$out/hsi_top_buffered.json" \
  --seed "$seed" --placer "$placer" --router "${PNR_ROUTER:-router1}" \
  "${options[@]}" "${hooks[@]}" --pre-route flow/placement_snapshot.py --post-route flow/post_route.py \
  --textcfg "$out/hsi_top.config" --write "$out/placed.json" \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" > "$out/nextpnr.out" 2>&1 || status=$?
echo "nextpnr exit ${status:-0}" >> "$out/nextpnr.out"

# Checks, even after a failed run
# Each check adds one line to checks.txt, and the run passes only when every
# line ends in pass.
check() {
  local name=$1 log=$2
  shift 2
  if "$@" > "$out/$log" 2>&1; then
    echo "$name pass" >> "$out/checks.txt"
  else
    echo "$name FAIL $log" >> "$out/checks.txt"
  fi
}

if [[ "$regions" == 1 ]]; then
  echo "regions pass" > "$out/checks.txt"
else
  echo "regions FAIL placed without the copy regions" > "$out/checks.txt"
fi
if [[ "$diagnostic" == 1 ]]; then
  echo "sign-off FAIL diagnostic run with --timing-allow-fail" >> "$out/checks.txt"
else
  echo "sign-off pass" >> "$out/checks.txt"
fi
if [[ "${status:-0}" == 0 ]]; then
  echo "nextpnr pass" >> "$out/checks.txt"
else
  echo "nextpnr FAIL exit $status: $(grep -m1 '^ERROR' "$out/pnr.log" || echo 'no ERROR line')" >> "$out/checks.txt"
fi
check timing summary.txt python3 scripts/report_pnr.py "$out"
check utilization util.txt python3 scripts/report_util.py "$out/placed.json"

# A run that stops in the router leaves only the placement written before
# routing, which the floorplan check and the picture then read.
placement=$out/placed.json
[[ -f "$placement" ]] || placement=$out/placed-before-route.json
check floorplan floorplan.txt python3 scripts/check_floorplan.py "$(dirname "$json")/hsi_top.json" "$placement"
check votes votes.txt python3 scripts/report_votes.py "$(dirname "$json")/hsi_top.json" \
  "$out/placed-before-route.json"
check crossings cdc.txt python3 scripts/check_cdc.py "$out/crossings.json"
check hold hold.txt python3 scripts/check_hold.py "$out/hold.json"
check pins pins.txt python3 scripts/check_lpf.py constraints/hsi.lpf "$json" \
  /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json

# Placement picture
if [[ -f "$placement" ]]; then
  python3 scripts/plot_placement.py "$placement" "$out/placement.png" || true
fi

cat "$out/summary.txt" "$out/checks.txt"
if grep -qv " pass$" "$out/checks.txt"; then
  status=1
else
  status=0
fi
echo "$status" > "$out/status"
exit "$status"
