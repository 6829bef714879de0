# Kintampo-MEE global route
set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl
load_stage cts.odb
set ::clock_tree_built 1
read_constraints

# Take the non-default rules off the clock nets
# The tree builder gives its nets double spacing. On this design the router then spends one round of overflow passes
# for every few rules that it drops to relieve congestion, and never ends, so the tree is routed at normal spacing.
set rules 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr rules
    }
}
puts "grt: non-default rules taken off $rules nets"

# Route on M2 to M7 with the platform's capacity adjustment
set ::env(MIN_ROUTING_LAYER) M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER) M7
source $platform/fastroute.tcl

# Cap the overflow passes
# On this design the passes stop improving after a few and then run on for hours (the uncapped route of the first
# pass was stopped in its passes after more than two hours).
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $::env(GRT_ITERATIONS)

# Report timing on routed wires before repair
estimate_parasitics -global_routing
puts "grt: before repair"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Repair on the routed wires and route the changes again
# Placement repairs on estimated wires only, so the detours around the crowded macro pin faces are first seen here.
# Each round writes the global routes' parasitics to a SPEF and reads it over a placement estimate, so that repair
# works on routed wires without routing every trial move, which had not finished one pass in 25 minutes. A net that
# the repair changes is timed on its placement estimate until the round's incremental route, so the next round sees
# its real wire and repairs it again. Hold is repaired in the last round only, on the paths that setup repair left.
for {set round 1} {$round <= $::env(GRT_REPAIR)} {incr round} {
    puts "grt: repair round $round"
    estimate_parasitics -global_routing -spef_file $out/grt_routes.spef
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $out/grt_routes_$corner.spef
    }
    global_route -start_incremental
    test_controls free
    repair_design
    test_controls held
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
    if {$round == $::env(GRT_REPAIR)} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose \
        -congestion_iterations $::env(GRT_ITERATIONS)

    # Report the round on the new routes
    estimate_parasitics -global_routing
    puts "grt: after repair round $round"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}
file delete {*}[glob -nocomplain $out/grt_routes_*.spef]

# Route the whole design again
# The incremental route of a round fits the changed nets around the routes that are already there. In the fifteenth
# pass the last round's 3,142 hold buffers took the overflow from 291 to 1,513 that way, and a full route of the same
# netlist gave 542 (runs/sixteenth-pass.rst). The detailed route follows these guides.
puts "grt: full route after the repair rounds"
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $::env(GRT_ITERATIONS)

# Report timing at both corners on the final routes
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -corner SS
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -corner FF
report_worst_slack -max
report_worst_slack -min
report_tns
report_unit_paths 2000
report_design_area
write_db $out/grt.odb
