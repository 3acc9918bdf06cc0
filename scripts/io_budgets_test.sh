#!/usr/bin/env bash
# Interface budgets from the pin paths that the budgets chapter states for 75d80b6 seed 1, then on bad inputs
# usage: scripts/io_budgets_test.sh OUTDIR
set -uo pipefail

out=${1:?usage: scripts/io_budgets_test.sh OUTDIR}
cases=tests/cases
report=$cases/io_budgets_75d80b6_seed1.json
crossings=$cases/io_budgets_75d80b6_seed1_crossings.txt
expected=$cases/io_budgets_75d80b6_seed1.expected
mkdir -p "$out"
failed=0

# bad inputs, each made from the good one
grep -v '"net": "flash_sck"' "$report" > "$out/no_flash_clock.json"
grep -v '"net": "sdram_dq\[5\]' "$report" > "$out/dq_pin_missing.json"
sed 's/"delay": \[4\.11, 4\.11\]/"delay": [4.11]/' "$report" > "$out/unreadable_delay.json"
sed 's/"delay": \[4\.33, 4\.33\]/"delay": [4.13, 4.13]/' "$report" > "$out/mosi_shorter.json"
# nextpnr's float for 8.415 and 8.495 ns, which must read as 8.42 and 8.50
sed 's/"delay": \[8\.42, 8\.50\]/"delay": [8.414999961853027, 8.494999885559082]/' "$report" > "$out/single_precision.json"
grep -v 'row 46' "$crossings" > "$out/no_row46.txt"
sed 's/11\.30 ns on row 46/16.50 ns on row 46/' "$crossings" > "$out/miso_longer.txt"
for pair in "$report no_flash_clock.json" "$report dq_pin_missing.json" "$report unreadable_delay.json" \
            "$report mosi_shorter.json" "$report single_precision.json" "$crossings no_row46.txt" "$crossings miso_longer.txt"; do
  set -- $pair
  if cmp -s "$1" "$out/$2"; then
    echo "FAIL $2: the edit did not change the input"
    failed=1
  fi
done

# each case: name, report, crossing output, expected exit, and the line the output must show
run_case() {
  local name=$1 case_report=$2 case_crossings=$3 expected_status=$4 line=$5
  python3 scripts/io_budgets.py "$case_report" --crossings "$case_crossings" > "$out/$name.out" 2>&1
  local status=$?
  if [ $status -ne "$expected_status" ]; then
    echo "FAIL $name: io_budgets exit $status, expected $expected_status"
    sed 's/^/  /' "$out/$name.out" | tail -5
    failed=1
  elif [ -n "$line" ] && ! grep -qE -- "$line" "$out/$name.out"; then
    echo "FAIL $name: no line matching '$line'"
    failed=1
  else
    echo "PASS $name: exit $status$([ -n "$line" ] && echo ", $(grep -m1 -E -- "$line" "$out/$name.out" | sed 's/^ *//; s/  */ /g')")"
  fi
}

# cases whose output must be the chapter's, line for line
same_as_chapter() {
  local name=$1 case_report=$2
  python3 scripts/io_budgets.py "$case_report" --crossings "$crossings" > "$out/$name.out" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    echo "FAIL $name: io_budgets exit $status, expected 0"
    sed 's/^/  /' "$out/$name.out" | tail -5
    failed=1
  elif ! diff "$expected" "$out/$name.out" > "$out/$name.diff"; then
    echo "FAIL $name: figures or budgets differ from the chapter's"
    sed 's/^/  /' "$out/$name.diff"
    failed=1
  else
    echo "PASS $name: exit 0, every figure and budget as in $expected"
  fi
}

same_as_chapter chapter "$report"
same_as_chapter single_precision "$out/single_precision.json"

run_case no_flash_clock "$out/no_flash_clock.json" "$crossings" 2 "0 paths into USRMCLK"
run_case dq_pin_missing "$out/dq_pin_missing.json" "$crossings" 2 "sdram_dq enable: 31 paths"
run_case unreadable_delay "$out/unreadable_delay.json" "$crossings" 2 "unreadable net timing entry"
run_case no_row46 "$report" "$out/no_row46.txt" 2 "0 row 46 lines"
run_case mosi_shorter "$out/mosi_shorter.json" "$crossings" 0 "SPI MOSI hold against 25 ns +4\.92  met"
run_case miso_longer "$report" "$out/miso_longer.txt" 1 "^FAIL flash read setup$"
grep -qE "flash read setup +-0\.06  NOT MET" "$out/miso_longer.out" \
  || { echo "FAIL miso_longer: flash read setup is not -0.06 ns"; failed=1; }

# a changed figure must move its budget and nothing outside its own lines
if diff "$expected" "$out/mosi_shorter.out" | grep '^>' | grep -vqE "SPI MOSI|SPI SCK path less"; then
  echo "FAIL mosi_shorter: lines other than the SPI MOSI ones moved"
  failed=1
fi

exit $failed
