#!/usr/bin/env bash
# Out-of-context synthesis, placement and routing of one unit on the LFE5U-85F
# usage: scripts/ooc.sh TOP FREQ_MHZ OUTDIR [SEED] -- FILE...
set -euo pipefail

top=$1
freq=$2
out=$3
seed=${4:-1}
shift 4 || shift 3
[ "${1:-}" = "--" ] && shift
mkdir -p "$out"

# synthesis
yosys -q -l "$out/synth.log" -p "read_slang $* --top $top; synth_ecp5 -nowidelut -top $top -json $out/$top.json"

# place and route, one clock constraint for every clock of the unit
nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --out-of-context \
  --json "$out/$top.json" --freq "$freq" --seed "$seed" --placer static \
  --report "$out/report.json" --log "$out/pnr.log" --timing-allow-fail

python3 "$(dirname "$0")/timing_summary.py" "$out/report.json" "$freq"
