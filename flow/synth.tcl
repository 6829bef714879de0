# Kintampo-MEE synthesis
yosys -import
source $::env(FLOW_DIR)/libraries.tcl

set design $::env(DESIGN)
set out $::env(FLOW_BUILD)
set libs [liberty_files SS]
set dont_use {}
foreach pattern $::env(DONT_USE) {
    lappend dont_use -dont_use $pattern
}

# Read cells and macros as black boxes
read_liberty -lib -overwrite -setattr liberty_cell {*}$libs

# Give each cell a size in NAND2 equivalents
# keep_hierarchy weighs modules by gate count and stops at a black box without one, such as the RTL's clock gate.
set nand2_area [rtlil::get_attr -mod -string \NAND2x1_ASAP7_75t_L area]
foreach cell [tee -q -s result.string select -list-mod =A:area =A:liberty_cell %i] {
    set area [rtlil::get_attr -mod -string $cell area]
    rtlil::set_attr -mod -uint $cell gate_cost_equivalent [expr {max(1, int($area / $nand2_area))}]
}

# Read the RTL
# Every storage array is built of registers, since the memories are macros behind wrappers.
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --no-implicit-memories --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# Keep units, flatten small modules
# The coarse passes run without ABC and no full-adder map is applied, so that ABC maps all logic once, for delay.
# The kit's full and half adders are slow at SS.
synth -run :fine
keep_hierarchy -min_cost $::env(KEEP_MIN_COST)

# Flatten the tweak generator
# Its two instances each use one half, entry or exit, with the other half's inputs tied to zero and its outputs
# open. Kept as modules, the unused halves stayed in the netlist, about 1,500 cells that the placer scattered.
setattr -mod -unset keep_hierarchy {*}[tee -q -s result.string select -list-mod {mee_tweak*}]
synth -flatten -run coarse:fine -noabc
synth -top $design -run fine: -noabc
chformal -remove
delete t:\$print
renames -wire
opt -purge

# Map flip-flops to LVT
# DFFHQx4 has no scan twin, so the don't-use list keeps every register on DFFHQN for the scan swap.
set seq_lvt [lindex [lsearch -all -inline $libs *SEQ_[lindex $::env(VT_TAGS) 0]VT_*] 0]
dfflibmap -liberty $seq_lvt {*}$dont_use
opt
setundef -zero

# Map logic for speed
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
set liberty_args {}
foreach lib $libs {
    lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(CLOCK_PERIOD_PS)

# Tidy the netlist
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write
tee -o $out/reports/synth_check.txt check
tee -o $out/reports/synth_stat.txt stat {*}$liberty_args
tee -q -o $out/reports/synth_stat.json stat -json {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
