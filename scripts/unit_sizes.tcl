# Synthesis of the whole device with each unit of scripts/unit_map.txt in its own hierarchy
# usage, from the repository root: yosys -c scripts/unit_sizes.tcl -- OUTDIR [UNIT_MAP [FILE_LIST]]
yosys -import

set out [lindex $argv 0]
set unit_map [expr {[llength $argv] > 1 ? [lindex $argv 1] : "scripts/unit_map.txt"}]
set file_list [expr {[llength $argv] > 2 ? [lindex $argv 2] : "rtl/files.f"}]
file mkdir $out

# black boxes as in scripts/synth.tcl
set cells [file join [exec yosys-config --datdir] ecp5 cells_bb.v]
set blackboxes {}
foreach primitive {EHXPLLL DCCA USRMCLK IDDRX1F ODDRX1F DELAYG DP16KD} {
  lappend blackboxes --blackboxed-module $primitive
}

# read_slang flattens the design by default. With --keep-hierarchy it gives every instance its
# own module, named MODULE$INSTANCE_PATH, so the map can name a module or a single instance.
read_slang $cells tb/primitives/DP16KD.v -f $file_list --top cac_top --keep-hierarchy {*}$blackboxes
hierarchy -check -top cac_top

# unit modules kept, every other module flattened into the unit above it
tee -q -o $out/modules.txt ls
foreach module [exec python3 scripts/unit_sizes.py keep --map $unit_map $out/modules.txt] {
  setattr -mod -set keep_hierarchy 1 $module
}

synth_ecp5 -nowidelut -top cac_top

tee -q -o $out/stat.json stat -json
tee -q -o $out/stat.txt stat
