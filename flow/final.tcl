# Kintampo-MEE final database
source $::env(FLOW_DIR)/setup.tcl
read_db $out/eco_swap.odb

# Check the placement
puts "final: checking the placement of [llength [[ord::get_db_block] getInsts]] instances"
check_placement -verbose

# Report the area
file mkdir $out/reports
tee -file $out/reports/final_area.txt report_design_area

# Write the database, DEF and netlist
# Parasitics are extracted only in later sessions, because extraction drops the router's patches from the database.
puts "final: writing final.odb, final.def and final.v"
write_db $out/final.odb
write_def $out/final.def
write_verilog $out/final.v
