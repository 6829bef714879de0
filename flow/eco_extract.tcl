# Kintampo-MEE extraction for the ECO
source $::env(FLOW_DIR)/setup.tcl
read_db $out/route.odb

# Extract the routed wires
puts "eco: extracting the parasitics of route.odb"
define_process_corner -ext_model_index 0 SS
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/eco.spef
