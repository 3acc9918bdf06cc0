#!/usr/bin/env bash
# Unit charging and growth check on small inputs: each must pass its good input and fail on each bad one
# usage: scripts/unit_sizes_test.sh OUTDIR
set -uo pipefail

out=${1:?usage: scripts/unit_sizes_test.sh OUTDIR}
cases=tests/cases/unit_sizes
mkdir -p "$out"
failed=0

# each case: name, expected exit, the line a failure must show, then the command
run_case() {
  local name=$1 expected=$2 reason=$3
  shift 3
  "$@" > "$out/$name.out" 2>&1
  local status=$?
  if [ $status -ne "$expected" ]; then
    echo "FAIL $name: exit $status, expected $expected"
    sed 's/^/  /' "$out/$name.out" | tail -5
    failed=1
  elif ! grep -q -- "$reason" "$out/$name.out"; then
    echo "FAIL $name: exit $status without the expected line '$reason'"
    failed=1
  else
    echo "PASS $name: exit $status, $(grep -m1 -- "$reason" "$out/$name.out")"
  fi
}

# after figures made from the before figures, each edit UNIT:FIGURE:CHANGE, design total kept the sum
after() {
  local name=$1
  shift
  python3 - "$cases/before.json" "$out/$name.json" "$@" <<'EOF'
import json, sys
report = json.load(open(sys.argv[1]))
report["source"] = "edited copy of " + sys.argv[1]
for edit in sys.argv[3:]:
    unit, figure, change = edit.split(":")
    report["units"][unit][figure] += int(change)
for figure in report["design"]:
    report["design"][figure] = sum(entry[figure] for entry in report["units"].values())
json.dump(report, open(sys.argv[2], "w"), indent=1)
EOF
}

# charging: the small design, a module missing from the map, a stale row, a unit left without
# a module, units that do not sum to the design, an unmapped cell type and a cut module list
report() {
  python3 scripts/unit_sizes.py report --map "${1:-$cases/unit_map.txt}" --modules "${2:-$cases/modules.txt}" \
    --stat "${3:-$cases/stat.json}" --flat "$cases/flat_stat.txt"
}
{ sed 's/^12 modules:/13 modules:/' "$cases/modules.txt"
  echo '  core_service$cac_top.admission_core.admission.service'; } > "$out/new_module.txt"
{ cat "$cases/unit_map.txt"; echo 'core_statistic  egress'; } > "$out/stale_row.map"
sed 's/^core_scanner .*/core_scanner          admission/' "$cases/unit_map.txt" > "$out/no_scanner.map"
sed '/"design"/,$ s/"LUT4": 3140/"LUT4": 3141/' "$cases/stat.json" > "$out/sum.json"
sed -e '/admission_core": {/,/}/ s/"LUT4": 700/"LUT4": 699, "$lut": 1/' \
  -e '/"design"/,$ s/"LUT4": 3140/"LUT4": 3139, "$lut": 1/' "$cases/stat.json" > "$out/lut_cell.json"
head -n 8 "$cases/modules.txt" > "$out/cut_modules.txt"
for edited in "$out/new_module.txt:$cases/modules.txt" "$out/stale_row.map:$cases/unit_map.txt" \
    "$out/no_scanner.map:$cases/unit_map.txt" "$out/sum.json:$cases/stat.json" \
    "$out/lut_cell.json:$cases/stat.json"; do
  if cmp -s "${edited%%:*}" "${edited#*:}"; then
    echo "FAIL ${edited%%:*}: the edit did not change the input"
    failed=1
  fi
done

run_case charge_clean 0 "^PASS every cell charged to one of 8 units" report
run_case keep_clean 0 "^core_admission\$cac_top.admission_core.admission$" \
  python3 scripts/unit_sizes.py keep --map "$cases/unit_map.txt" "$cases/modules.txt"
run_case new_module 1 "^FAIL module core_service (cac_top.admission_core.admission.service) is not in the unit map" \
  python3 scripts/unit_sizes.py keep --map "$cases/unit_map.txt" "$out/new_module.txt"
run_case stale_row 1 "^FAIL unit map row core_statistic matches no module" \
  python3 scripts/unit_sizes.py keep --map "$out/stale_row.map" "$cases/modules.txt"
run_case no_scanner 1 "^FAIL unit scanner has no module" report "$out/no_scanner.map"
run_case sum 1 "^FAIL units sum to 3140 LUT4, the design has 3141" report "" "" "$out/sum.json"
run_case lut_cell 1 "^FAIL cell type \$lut in core\$cac_top.admission_core is not counted" report "" "" "$out/lut_cell.json"
run_case cut_modules 1 "^FAIL .*cut_modules.txt: 12 modules announced, 6 lines" report "" "$out/cut_modules.txt"

# growth: within every limit (admission 590 of 600 LUTs with a shrinking parser not
# credited, 3 of 3 block RAMs, host at its 250), admission past its tenth, admission pushed
# past it by other units, host block RAMs past a tenth of 6 (none), admission multipliers past
# a tenth of 8 (none), a unit missing, an input that does not parse, no before figures
after within admission:luts:550 lookup:luts:40 parser:luts:-500 admission:block_rams:3 host:luts:250
after admission_over admission:luts:601
after spread_over admission:luts:500 scanner:luts:60 egress:luts:50 parser:luts:-1000
after host_block_ram host:block_rams:1
after admission_multiplier admission:multipliers:1
python3 -c "import json, sys; r = json.load(open(sys.argv[1])); del r['units']['scanner']; json.dump(r, open(sys.argv[2], 'w'))" \
  "$cases/before.json" "$out/missing_unit.json"
head -c 300 "$cases/before.json" > "$out/unparsed.json"

growth() { python3 scripts/unit_growth.py "$cases/before.json" "$out/$1.json"; }
run_case within 0 "^PASS unit growth" growth within
run_case within_charge 0 "^PASS admission LUTs: charge +590 (own +550, other units +40) against 600" growth within
run_case admission_over 1 "^FAIL admission LUTs: charge +601" growth admission_over
run_case spread_over 1 "^FAIL admission LUTs: charge +610 (own +500, other units +110) against 600" growth spread_over
run_case host_block_ram 1 "^FAIL host block RAMs: charge +1 (own +1) against 0, a tenth of 6" growth host_block_ram
run_case admission_multiplier 1 "^FAIL admission multipliers: charge +1 (own +1, other units +0) against 0, a tenth of 8" growth admission_multiplier
run_case missing_unit 1 "^FAIL unit growth: .*unit scanner is missing" growth missing_unit
run_case unparsed 1 "^FAIL unit growth: .*cannot parse the after figures" growth unparsed
run_case no_before 1 "^FAIL unit growth: no before figures at $out/absent.json" \
  python3 scripts/unit_growth.py "$out/absent.json" "$out/within.json"

exit $failed
