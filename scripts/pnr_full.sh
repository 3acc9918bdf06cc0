#!/usr/bin/env bash
# Place and route the whole design on the LFE5U-85F with the product's pin plan
# usage: scripts/pnr_full.sh NETLIST.json OUTDIR SEED
set -uo pipefail

netlist=$1
out=$2
seed=$3
mkdir -p "$out"
start=$(date +%s)

# the cell list written before routing gives a placement picture even when routing stalls
export PLACED_CELLS="$out/placed.tsv"

# no allow-fail and no allow-unconstrained: a missed clock or a loose port fails the run.
# Placement is by wirelength alone. Timing-driven placement packed the core's failing
# paths so tightly that the router never finished (runs/pnr_congestion.md).
# The placer can fail to legalize the block RAMs without ever stopping, so the run is cut
# off after two hours (PNR_TIME_LIMIT seconds) and fails.
limit=${PNR_TIME_LIMIT:-7200}
timeout "$limit" nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 \
  --json "$netlist" --lpf constraints/cac.lpf --seed "$seed" --placer static --no-tmdriv \
  --report "$out/report.json" --log "$out/pnr.log" --write "$out/routed.json" \
  --textcfg "$out/cac_top.config" \
  --pre-route "$(dirname "$0")/placed_cells.py"
status=$?

echo "seed $seed exit $status run time $(( $(date +%s) - start )) s" > "$out/summary.txt"
[ $status -eq 124 ] && echo "timed out after $limit s" >> "$out/summary.txt"
python3 scripts/pnr_summary.py "$out/pnr.log" >> "$out/summary.txt"
summary_status=$?
if [ -s "$out/placed.tsv" ]; then
  python3 scripts/placement_png.py "$out/placed.tsv" "$out/placement.png" >> "$out/summary.txt"
else
  echo "no placement: the run stopped before routing" >> "$out/summary.txt"
fi
cat "$out/summary.txt"
[ $status -eq 0 ] && [ $summary_status -eq 0 ]
