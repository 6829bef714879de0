# Kintampo-MEE detailed route
source $::env(FLOW_DIR)/setup.tcl
load_stage grt.odb
set_thread_count $::env(ROUTE_THREADS)

# Route the signal and clock nets
# The run count is capped so that a first pass ends with its markers listed rather than running on for hours.
puts "route: detailed route of [llength [[ord::get_db_block] getNets]] nets"
detailed_route -output_drc $out/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

# Check antennas
# The kit's technology LEF carries no antenna rules, so this reports nothing unless that changes.
check_antennas

# Fill the empty sites
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
check_placement -verbose
global_connect
write_db $out/route.odb
