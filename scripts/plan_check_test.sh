#!/usr/bin/env bash
# The plan check on planted changes of pins, I/O standards and PLL settings, and on bad inputs
# usage: scripts/plan_check_test.sh NETLIST REFERENCE OUTDIR
set -uo pipefail

netlist=${1:?usage: scripts/plan_check_test.sh NETLIST REFERENCE OUTDIR}
reference=${2:?usage: scripts/plan_check_test.sh NETLIST REFERENCE OUTDIR}
out=${3:?usage: scripts/plan_check_test.sh NETLIST REFERENCE OUTDIR}
mkdir -p "$out"
failed=0

# expect exit 1 and the given FAIL line
expect() {
  local name=$1 line=$2
  shift 2
  python3 scripts/plan_check.py "$@" > "$out/$name.txt" 2>&1
  local status=$?
  if [ $status -eq 1 ] && grep -qF -- "$line" "$out/$name.txt"; then
    echo "PASS $name: $line"
  else
    echo "FAIL $name: exit $status, expected '$line'"
    sed 's/^/  /' "$out/$name.txt" | head -20
    failed=1
  fi
}

# one RGMII data pin moved to a spare pin of the same bank
sed 's/LOCATE COMP "phy0_rxd\[0\]" SITE "M6";/LOCATE COMP "phy0_rxd[0]" SITE "H5";/' \
  constraints/cac.lpf > "$out/site.lpf"
expect site "FAIL pin phy0_rxd[0] site: M6 in release 1.0, H5 now" \
  --netlist "$netlist" --lpf "$out/site.lpf" --reference "$reference"

# one transmit clock pin at 3.3 V
sed 's/IOBUF PORT "phy0_txc" IO_TYPE=LVCMOS25/IOBUF PORT "phy0_txc" IO_TYPE=LVCMOS33/' \
  constraints/cac.lpf > "$out/io_type.lpf"
expect io_type "FAIL pin phy0_txc IO_TYPE: LVCMOS25 in release 1.0, LVCMOS33 now" \
  --netlist "$netlist" --lpf "$out/io_type.lpf" --reference "$reference"

# the shifted SDRAM clock one VCO period later
python3 - "$netlist" "$out/pll.json" <<'EOF'
import json
import sys
design = json.load(open(sys.argv[1]))
top = next(module for module in design["modules"].values() if module.get("attributes", {}).get("top"))
cell = top["cells"]["clocks.pll_b"]
cell["parameters"]["CLKOS_CPHASE"] = format(int(cell["parameters"]["CLKOS_CPHASE"], 2) + 1, "032b")
json.dump(design, open(sys.argv[2], "w"))
EOF
expect pll "FAIL pll clocks.pll_b CLKOS_CPHASE: 8 in release 1.0, 9 now" \
  --netlist "$out/pll.json" --reference "$reference"

# inputs that cannot be read
expect missing_netlist "FAIL netlist $out/none.json" \
  --netlist "$out/none.json" --reference "$reference"
sed 's/^LOCATE COMP "clk_ref" SITE "A12";/LOCATE COMP clk_ref SITE A12;/' \
  constraints/cac.lpf > "$out/unparsable.lpf"
expect unparsable_lpf "not understood: LOCATE COMP clk_ref SITE A12;" \
  --netlist "$netlist" --lpf "$out/unparsable.lpf" --reference "$reference"
{ cat "$reference"; echo "pin clk_ref"; } > "$out/unparsable_reference.plan"
expect unparsable_reference "not understood: pin clk_ref" \
  --netlist "$netlist" --reference "$out/unparsable_reference.plan"

exit $failed
