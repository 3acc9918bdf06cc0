# Synthesis of the whole device for the LFE5U-85F
# usage, from the repository root: yosys -c scripts/synth.tcl -- OUTDIR [FILE_LIST]
yosys -import

set out [lindex $argv 0]
set file_list [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl/files.f"}]
file mkdir $out

# Vendor primitives come from Yosys's own ECP5 cell library, read as black boxes so
# that read_slang knows their ports and parameters.
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set blackboxes {}
foreach primitive {EHXPLLL DCCA USRMCLK IDDRX1F ODDRX1F DELAYG} {
  lappend blackboxes --blackboxed-module $primitive
}

read_slang $cells -f $file_list --top cac_top {*}$blackboxes
hierarchy -check -top cac_top

synth_ecp5 -nowidelut -top cac_top -json $out/cac_top.json

tee -o $out/stat.txt stat
