# Kintampo-MEE timing ECO on the routed database
set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl
load_stage route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Read the routed parasitics at both corners
# The SPEF comes from a session of its own (eco_extract.tcl), because extraction drops the router's patches from the
# database that this session writes.
foreach corner $corners {
    read_spef -corner $corner $out/eco.spef
}
puts "eco: before the ECO"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Note each cell's master and place
# Only cells that the repair adds, resizes or moves get new routes. The fill is taken out first and put back at the
# end.
remove_fillers
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Lock the routed cells
# Detailed placement then moves only the cells that the repair adds or resizes.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair on the extracted parasitics
puts "eco: repair"
global_route -start_incremental
test_controls free
repair_design
test_controls held
# The setup repair is held to a few passes over the violating endpoints, because on the first pass's routed database
# one unbounded pass had not ended after 25 minutes.
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -max_passes $::env(ECO_PASSES)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 5
set_dont_use $::env(DONT_USE)

# Legalize the new and resized cells
# A resized cell keeps its place but may have grown into a neighbour, so it is unlocked to move.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
        $inst setPlacementStatus PLACED
    }
}
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Take the routes off every net of a changed cell
set changed_nets [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} {
        continue
    }
    incr changed_cells
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed_nets [$net getName] $net
        }
    }
}
set removed 0
foreach name [dict keys $before] {
    if {[$block findInst $name] eq "NULL"} {
        incr removed
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $changed_cells cells added, resized or moved, $removed removed, [dict size $changed_nets] nets to route again"

# Route the changed nets
global_route -end_incremental -congestion_report_file $out/reports/eco_congestion.rpt
set_thread_count $::env(ROUTE_THREADS)
detailed_route -output_drc $out/reports/eco_drc.rpt -verbose 1
set_thread_count $::env(THREADS)

# Fill and reconnect the supplies
filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
    FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
check_placement -verbose
global_connect

# Report on the new routes
estimate_parasitics -global_routing
puts "eco: after the ECO, new routes estimated"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
write_db $out/eco.odb
