#!/usr/bin/env bash
# Hold probe: nextpnr-ecp5 must report the late capture clock and stay silent on its match,
# and must time the release of an asynchronous reset
# usage: scripts/hold_probe.sh OUTDIR
set -uo pipefail

out=${1:?usage: scripts/hold_probe.sh OUTDIR}
probe=tests/cases/hold_probe
mkdir -p "$out"

# each design on its own, no allow-fail option
for design in late_capture clean late_capture_global reset_release_far reset_release_near; do
  rm -f "$out/$design.json" "$out/$design.pnr.log"
  yosys -q -l "$out/$design.synth.log" \
    -p "read_verilog $probe/$design.v; synth_ecp5 -top $design -json $out/$design.json"
  nextpnr-ecp5 -q --85k --package CABGA554 --speed 7 --seed 1 \
    --json "$out/$design.json" --lpf "$probe/hold_probe.lpf" \
    --log "$out/$design.pnr.log" 2> "$out/$design.pnr.err"
  echo "$?" > "$out/$design.pnr.status"
  python3 scripts/pnr_summary.py "$out/$design.pnr.log" > "$out/$design.summary" 2>&1
  echo "$?" > "$out/$design.summary.status"
  echo "$design: nextpnr exit $(cat "$out/$design.pnr.status"), pnr_summary exit $(cat "$out/$design.summary.status")"
  sed 's/^/  /' "$out/$design.summary"
done

# verdicts
failed=0
hold_line() { grep -m1 '^hold ' "$out/$1.summary"; }

for design in late_capture clean late_capture_global; do
  if ! hold_line "$design" > /dev/null; then
    echo "FAIL $design: no hold line, the run did not reach the routed timing report"
    failed=1
  fi
done

if hold_line late_capture | grep -Eq '^hold +[1-9][0-9]* violations'; then
  echo "PASS late_capture: hold violation reported"
else
  echo "FAIL late_capture: no hold violation reported for a capture clock late by a 35-column route"
  failed=1
fi

if hold_line clean | grep -Eq '^hold +no violations reported' \
   && [ "$(cat "$out/clean.pnr.status")" = 0 ] && [ "$(cat "$out/clean.summary.status")" = 0 ]; then
  echo "PASS clean: no hold violation, nextpnr and pnr_summary exit 0"
else
  echo "FAIL clean: the matched design was flagged or its run failed"
  failed=1
fi

# An asynchronous reset is timed as a setup check at the flip-flop's LSR pin, so a reset
# branch released too late for its clock fails the run like any other path.
if [ "$(cat "$out/reset_release_far.pnr.status")" != 0 ] \
   && grep -Eq '^setup .* FAIL$' "$out/reset_release_far.summary" \
   && grep -A12 'Critical path report for clock' "$out/reset_release_far.pnr.log" | grep -Eq 'setup .*\.LSR$'; then
  echo "PASS reset_release_far: the late reset release fails its clock at an LSR setup check"
else
  echo "FAIL reset_release_far: no failing LSR setup path reported for a reset routed across the die"
  failed=1
fi

if [ "$(cat "$out/reset_release_near.pnr.status")" = 0 ] && [ "$(cat "$out/reset_release_near.summary.status")" = 0 ] \
   && grep -A12 'Critical path report for clock' "$out/reset_release_near.pnr.log" | grep -Eq 'setup .*\.LSR$'; then
  echo "PASS reset_release_near: the reset release is timed at the LSR pin and met"
else
  echo "FAIL reset_release_near: the nearby reset release failed or was not timed at the LSR pin"
  failed=1
fi

# The global variant is a known miss: the capture clock is later still, but nextpnr takes
# the delay of a global clock net as zero, so it reports nothing. It is shown, not gated.
echo "INFO late_capture_global (known miss): $(hold_line late_capture_global)"

exit $failed
