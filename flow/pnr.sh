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
# No --timing-allow-fail: a missed clock fails the run. The heap placer is
# used because the static placer's legaliser does not search inside the
# copy regions and did not finish (runs/pnr-02-floorplan-fixes.md).
HSI_RUN_DIR="$out" HSI_NETLIST="$json" nextpnr-ecp5 --85k --package CABGA554 --speed 7 \
  --lpf constraints/hsi.lpf --json "$out/hsi_top_buffered.json" \
  --seed "$seed" --placer heap --router router2 ${PNR_OPTIONS:-} \
  --pre-place flow/floorplan.py --post-route flow/post_route.py \
  --textcfg "$out/hsi_top.config" --write "$out/placed.json" \
  --report "$out/report.json" --detailed-timing-report \
  --log "$out/pnr.log" > "$out/nextpnr.out" 2>&1 || status=$?

# Reports, even after a failed run
python3 scripts/report_pnr.py "$out" > "$out/summary.txt" || status=${status:-1}
python3 scripts/report_util.py "$out/placed.json" >> "$out/summary.txt" || status=${status:-1}
python3 scripts/plot_placement.py "$out/placed.json" "$out/placement.png" || true
python3 scripts/check_floorplan.py "$(dirname "$json")/hsi_top.json" "$out/placed.json" \
  > "$out/floorplan.txt" 2>&1 || status=${status:-1}
python3 scripts/check_cdc.py "$out/crossings.json" > "$out/cdc.txt" 2>&1 || status=${status:-1}
python3 scripts/check_hold.py "$out/hold.json" > "$out/hold.txt" 2>&1 || status=${status:-1}
python3 scripts/check_lpf.py constraints/hsi.lpf "$json" \
  /usr/local/share/trellis/database/ECP5/LFE5U-85F/iodb.json > "$out/pins.txt" 2>&1 || status=${status:-1}
cat "$out/summary.txt"
echo "${status:-0}" > "$out/status"
exit "${status:-0}"
