# Kintampo-MEE extraction of the routed ECO
source $::env(FLOW_DIR)/setup.tcl
read_db $out/eco.odb

# Extract the routed wires
# This session writes no database, because extraction drops the router's patches from the database.
puts "eco_swap: extracting the parasitics of eco.odb"
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco_routed.spef
