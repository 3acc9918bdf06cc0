# Generic netlist of the whole device for the four-state run
# usage, from the repository root: yosys -c tb/fourstate/netlist.tcl -- OUTDIR [FILE_LIST]
yosys -import

set out [lindex $argv 0]
set file_list [expr {[llength $argv] > 1 ? [lindex $argv 1] : "rtl/files.f"}]
file mkdir $out

# read as scripts/synth.tcl reads the design
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set blackboxes {}
foreach primitive {EHXPLLL DCCA USRMCLK IDDRX1F ODDRX1F DELAYG DP16KD} {
  lappend blackboxes --blackboxed-module $primitive
}

read_slang $cells tb/primitives/DP16KD.v -f $file_list --top cac_top {*}$blackboxes
hierarchy -check -top cac_top

# The coarse part of synth without FSM recoding and alumacc, so that state encodings and
# arithmetic stay as written. Every optimization keeps don't-care bits (-keepdc), because
# folding `a + 0` into `a` would turn an unknown result into a partly known one.
yosys proc
flatten
opt_expr -keepdc
opt_clean
check
opt -keepdc -nodffe -nosdff
opt -keepdc
wreduce -keepdc
peepopt
opt_clean

# Memories stay arrays, and their read registers stay flip-flops.
memory -nomap -nordff
opt_clean

# A case statement and an enabled flip-flop would be written as `casez` and `if`, both of
# which turn an unknown select into a known branch, so they become multiplexers.
bmuxmap
bwmuxmap
demuxmap
pmuxtree
dffunmap
opt_clean

tee -o $out/stat.txt stat
write_verilog -noattr $out/cac_top.v
