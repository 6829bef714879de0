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

# Trim the channels to one arrival on the global routes
# The tree step trims its four channels to one arrival on the placement estimate, to within about 18 ps. On the
# global routes of the eighteenth pass the channel roots arrived from 300 to 394 ps at SS, since the trunk nets detour
# round the crowded M6 over the macro stacks, and the worst setup paths ran between channels. Each channel root gets
# one BUFx4 trim buffer, as in the tree step, for every CLOCK_TRIM_STEP by which the median arrival at the channel's
# clock sinks at SS is ahead of the latest channel, with a remainder of 0.6 step or more counted as a whole one. The
# median leaves out the few port and macro clusters, which the tree step sets ahead of or behind the others.
set channel_names {west second third east}
set trim_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set retrims 0

# Collect the late arrivals at the clock sinks behind a channel root
# The walk goes through every buffer and clock gate below the root and stops at the first other cell, a register or
# a macro, whose clock pin is the sink.
proc channel_sink_arrivals {channel} {
    set block [ord::get_db_block]
    set root [$block findInst clock_spine_$channel]
    if {$root eq "NULL"} {
        error "grt: no channel root clock_spine_$channel"
    }
    set queue [list [[$root findITerm Y] getNet]]
    set arrivals {}
    while {[llength $queue] > 0} {
        set queue [lassign $queue net]
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                continue
            }
            set sink [$term getInst]
            set master [[$sink getMaster] getName]
            if {[string match BUF* $master] || [string match ICG* $master]} {
                foreach output [$sink getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            } else {
                set pin [get_pins "[$sink getName]/[[$term getMTerm] getName]"]
                lappend arrivals [get_property $pin arrival_max_rise]
            }
        }
    }
    if {[llength $arrivals] == 0} {
        error "grt: channel $channel reaches no clock sink"
    }
    return $arrivals
}

# Give each channel's median sink arrival at SS on the global routes
proc channel_medians {label} {
    global channel_names
    estimate_parasitics -global_routing
    set medians {}
    set text {}
    foreach channel $channel_names {
        set arrivals [lsort -real [channel_sink_arrivals $channel]]
        set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
        dict set medians $channel $median
        lappend text [format "%s %.1f (%d sinks, %.1f to %.1f)" $channel $median [llength $arrivals] \
            [lindex $arrivals 0] [lindex $arrivals end]]
    }
    puts "grt: channel sink medians $label: [join $text {, }]"
    return $medians
}

# Add whole trim buffers in front of the early channel roots and route them
proc trim_channels {label} {
    global channel_names trim_master retrims
    set medians [channel_medians "$label, before the trim"]
    set latest [tcl::mathfunc::max {*}[dict values $medians]]
    set block [ord::get_db_block]
    global_route -start_incremental
    set added 0
    foreach channel $channel_names {
        set count [expr {int(($latest - [dict get $medians $channel]) / $::env(CLOCK_TRIM_STEP) + 0.4)}]
        set root [$block findInst clock_spine_$channel]
        set root_term [$root findITerm A]
        set box [$root getBBox]
        for {set stage 0} {$stage < $count} {incr stage} {
            set name clock_retrim_$retrims
            set trim [odb::dbInst_create $block $trim_master $name]
            $trim setLocation [expr {([$box xMin] + [$box xMax] - [$trim_master getWidth]) / 2}] [$box yMin]
            $trim setPlacementStatus PLACED
            set net [odb::dbNet_create $block ${name}_net]
            $net setSigType CLOCK
            [$trim findITerm A] connect [$root_term getNet]
            $root_term disconnect
            $root_term connect $net
            [$trim findITerm Y] connect $net
            incr retrims
            incr added
        }
        puts "grt: channel $channel $label: $count trim buffers"
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::out/reports/congestion.rpt -allow_congestion -verbose \
        -congestion_iterations $::env(GRT_ITERATIONS)
    if {$added > 0} {
        channel_medians "$label, after $added trim buffers"
    }
}

trim_channels "after the first route"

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
# its real wire and repairs it again. Hold is repaired only in the rounds that ask for it.
proc repair_round {label hold} {
    global out corners
    puts "grt: repair $label"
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
    if {$hold} {
        repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
    }
    detailed_placement
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose \
        -congestion_iterations $::env(GRT_ITERATIONS)
    file delete {*}[glob -nocomplain $out/grt_routes_*.spef]

    # Report the round on the new routes
    estimate_parasitics -global_routing
    puts "grt: after repair $label"
    report_worst_slack -max
    report_worst_slack -min
    report_tns
    puts "grt: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"
}

# Hold is repaired in the last of the rounds, on the paths that setup repair left
for {set round 1} {$round <= $::env(GRT_REPAIR)} {incr round} {
    repair_round "round $round" [expr {$round == $::env(GRT_REPAIR)}]
}

# Route the whole design again
# The incremental route of a round fits the changed nets around the routes that are already there. In the fifteenth
# pass the last round's 3,142 hold buffers took the overflow from 291 to 1,513 that way, and a full route of the same
# netlist gave 542 (runs/sixteenth-pass.rst). The detailed route follows these guides.
puts "grt: full route after the repair rounds"
global_route -congestion_report_file $out/reports/congestion.rpt -allow_congestion -verbose \
    -congestion_iterations $::env(GRT_ITERATIONS)
trim_channels "after the full route"

# Repair once more on the full route
# The full route gives the nets other detours than the incremental routes that the rounds repaired on. In the
# eighteenth pass it took the worst setup slack from -115.4 to -204.4 ps and the worst hold slack from +5.1 to
# -22.9 ps, with long-wire buffers of 160 to 185 ps on the worst path. A last round repairs setup and hold on these
# routes, and its incremental route adds only the nets that it changes.
repair_round "after the full route" 1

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
