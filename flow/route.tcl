# Kintampo-MEE detailed route
source $::env(FLOW_DIR)/setup.tcl
load_stage grt.odb
set_thread_count $::env(ROUTE_THREADS)

# Route the signal and clock nets
puts "route: detailed route of [llength [[ord::get_db_block] getNets]] nets"
detailed_route -output_drc $out/reports/route_drc.rpt \
    -droute_end_iter $::env(ROUTE_END_ITERATION) -verbose 1

# Check antennas
# The kit's technology LEF carries no antenna rules, so this reports nothing unless that changes.
check_antennas

# Save the routed database before fill
write_db $out/droute.odb

# Fill the empty sites
# Each threshold flavour in the rows needs fillers of its own implant (DPL-0050 otherwise), so all three are given.
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect
write_db $out/route.odb
