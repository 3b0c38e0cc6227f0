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

# Buffers on copy inputs fed by shared carry chains
python3 flow/buffer_copy_inputs.py "$json" "$out/hsi_top_buffered.json" > "$out/buffer.txt" || exit 1
cat "$out/buffer.txt"

# Place and route
# flow/trim_carry_ends.py unconnects carry ends that nothing reads before
# packing, so that the packer adds no CCU2C for them. PNR_REGIONS=1 fixes
# every triplicated copy inside its own region before
# placement (flow/floorplan.py), and the static placer places the rest of
# the image around them. Without it the copies are placed freely and the
# floorplan check below fails. PNR_PLACEMENT names a placed netlist of an
# earlier run of the same input, which flow/lock_placement.py fixes in place
# so that only the router runs. --timing-allow-fail keeps the reports of a
# missed clock; report_pnr.py fails the run for it. PNR_PLACER=heap runs
# the analytic placer instead of the static one.
placer=${PNR_PLACER:-static}
hooks=(--pre-pack flow/trim_carry_ends.py)
if [[ "${PNR_REGIONS:-0}" == 1 ]]; then
  hooks+=(--pre-place flow/floorplan.py)
fi
if [[ -n "${PNR_PLACEMENT:-}" ]]; then
  [[ "${PNR_REGIONS:-0}" == 1 ]] && { echo "pnr.sh: PNR_PLACEMENT and PNR_REGIONS exclude each other" >&2; exit 1; }
  placer=heap
  hooks+=(--pre-place flow/lock_placement.py)
fi
HSI_RUN_DIR="$out" HSI_NETLIST="$json" HSI_PLACEMENT="${PNR_PLACEMENT:-}" \
nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --lpf constraints/hsi.lpf --json "$out/hsi_top_buffered.json" \
  --seed "$seed" --placer "$placer" --router "${PNR_ROUTER:-router1}" --timing-allow-fail \
  ${PNR_OPTIONS:-} "${hooks[@]}" --pre-route flow/placement_snapshot.py --post-route flow/post_route.py \
  --textcfg "$out/hsi_top.config" --write "$out/placed.json" \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" > "$out/nextpnr.out" 2>&1 || status=$?
echo "nextpnr exit ${status:-0}" >> "$out/nextpnr.out"

# Reports, even after a failed run
python3 scripts/report_pnr.py "$out" > "$out/summary.txt" || status=${status:-1}
python3 scripts/report_util.py "$out/placed.json" >> "$out/summary.txt" || status=${status:-1}
if [[ -f "$out/placed.json" ]]; then
  python3 scripts/plot_placement.py "$out/placed.json" "$out/placement.png" || true
else
  python3 scripts/plot_placement.py "$out/placed-before-route.json" "$out/placement.png" || true
fi
python3 scripts/check_floorplan.py "$(dirname "$json")/hsi_top.json" "$out/placed.json" \
  > "$out/floorplan.txt" 2>&1 || status=${status:-1}
python3 scripts/check_cdc.py "$out/crossings.json" > "$out/cdc.txt" 2>&1 || status=${status:-1}
python3 scripts/check_hold.py "$out/hold.json" > "$out/hold.txt" 2>&1 || status=${status:-1}
python3 scripts/check_lpf.py constraints/hsi.lpf "$json" \
  /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json > "$out/pins.txt" 2>&1 || status=${status:-1}
cat "$out/summary.txt"
echo "${status:-0}" > "$out/status"
exit "${status:-0}"
