# Kintampo-MEE timing ECO on the routed database
set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl
load_stage route.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Note each cell's master, place and connections
# Only cells that the repair adds, moves, resizes or connects anew get new routes. The fill is taken out first and
# put back at the end.
remove_fillers
proc cell_state {inst} {
    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            lappend connections [[$term getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $connections]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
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

# Apply the clock driver sizes
# eco_clock.tcl lists the drivers whose loads are over the slew target at TT.
set clock_sizes [open $out/eco_clock.txt]
set resized 0
foreach line [split [read $clock_sizes] "\n"] {
    if {[llength $line] == 2} {
        lassign $line name size
        [$block findInst $name] swapMaster [[ord::get_db] findMaster $size]
        incr resized
    }
}
close $clock_sizes
puts "eco: $resized clock drivers sized up"

# Read the routed parasitics at both corners
# The SPEF comes from a session of its own (eco_extract.tcl), because extraction drops the router's patches from the
# database that this session writes. The placement estimate is made first and the SPEF then replaces it on every
# routed net, so that a net that the repair changes is timed with its estimated wire. Without an estimate the
# repair timed such nets with wire-load models and no wire (EST-0027), and made setup worse (runs/closure-eco.rst).
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $out/eco.spef
}
puts "eco: before the repair, with the clock drivers sized"
report_worst_slack -max
report_worst_slack -min
report_tns
puts "eco: [sta::max_slew_violation_count] slew and [sta::max_capacitance_violation_count] capacitance violations"

# Next drive strength of a cell's family
# The family is the cell name without its strength (AND2x2, AND2x4 and AND2x6), at the same threshold voltage.
proc next_drive {cell} {
    set name [get_property [get_lib_cells -of_objects $cell] name]
    if {![regexp {^([A-Za-z0-9]+?)x(\d+)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_(\w+)$} $name match family whole fraction vt]} {
        return ""
    }
    set strength [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
    set best ""
    foreach candidate [get_lib_cells -quiet */${family}x*_ASAP7_75t_$vt] {
        set candidate_name [get_property $candidate name]
        if {[get_property $candidate dont_use]
                || ![regexp {^([A-Za-z0-9]+?)x(\d+)(?:p(\d+))?[A-Za-z]*_ASAP7_75t_} $candidate_name match other whole fraction]
                || $other ne $family} {
            continue
        }
        set candidate_strength [expr {$whole + ($fraction eq "" ? 0.0 : "0.$fraction")}]
        if {$candidate_strength > $strength && ($best eq "" || $candidate_strength < $best_strength)} {
            set best $candidate_name
            set best_strength $candidate_strength
        }
    }
    return $best
}

# Size up the slow drivers of slew violations
# No buffer is added for slew, for the reason given at the setup repair below. A driver whose own output slew is at
# least half the limit is stepped up in its family instead, and only its own nets are routed again. On the ninth
# pass's routed database this took the pins over the limit from 182 to 83 with 44 cells (runs/tenth-pass.rst).
# The parasitics are read again after each round, because the repair stops on EST-0104 (inconsistent parasitics
# state) after a size change on nets that carry the SPEF.
for {set round 1} {$round <= 3} {incr round} {
    with_output_to_variable report {report_check_types -max_slew -violators}
    set drivers [dict create]
    set violators 0
    foreach line [split $report "\n"] {
        if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin_name limit]} {
            continue
        }
        incr violators
        set net [get_nets -quiet -of_objects [get_pins $pin_name]]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            if {[get_property $cell is_clock_gate] || [get_property $driver slew_max] < 0.5 * $limit} {
                continue
            }
            dict set drivers [get_full_name $cell] $cell
        }
    }
    if {$violators == 0 && [sta::max_slew_violation_count] > 0} {
        error "eco: no slew violator read from the report of [sta::max_slew_violation_count]"
    }
    set stepped 0
    dict for {name cell} $drivers {
        set size [next_drive $cell]
        if {$size ne ""} {
            [sta::sta_to_db_inst $cell] swapMaster [[ord::get_db] findMaster $size]
            incr stepped
        }
    }
    if {$stepped == 0} {
        break
    }
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $out/eco.spef
    }
    puts "eco: slew sizing round $round, [dict size $drivers] slow drivers, $stepped stepped up,\
        [sta::max_slew_violation_count] slew violations"
}

# Start the incremental global route
# The router gives guides only to the nets that change after this point. In the first run with wire buffers they
# were put in before it, and 9 of their 30 output nets reached the final database unrouted (runs/thirteenth-pass.rst).
global_route -start_incremental

# Buffer the long wires of the remaining slew violations
# What is left behind a fast driver is set by the wire. In the eleventh pass the worst pin, at 0.83 ns, was one of
# three loads of a BUFx5 (103 ps of its own slew) spread over 56 by 82 um. One buffer midway between the driver and
# the loads over the limit takes those loads, so each half carries half the wire. Setup repair adds no buffer, for the
# reason given there, but these nets are already long and are routed again in any case.
with_output_to_variable report {report_check_types -max_slew -violators}
set slow_loads [dict create]
foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+([0-9.]+)\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line match pin_name limit]} {
        continue
    }
    set pin [get_pins -quiet $pin_name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1 || [get_property $driver slew_max] >= 0.5 * $limit} {
        continue
    }
    dict lappend slow_loads [get_full_name $net] $pin
}
set wire_buffers 0
dict for {net_name pins} $slow_loads {
    set net [get_nets $net_name]
    set driver [sta::sta_to_db_inst [get_cells -of_objects [get_pins -of_objects $net -filter "direction == output"]]]
    set box [$driver getBBox]
    set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set sum_x 0
    set sum_y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set x [ord::dbu_to_microns [expr {($driver_x + $sum_x / [llength $pins]) / 2}]]
    set y [ord::dbu_to_microns [expr {($driver_y + $sum_y / [llength $pins]) / 2}]]
    set net_option [expr {[llength $pins] > 1 ? [list -net $net] : {}}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L {*}$net_option -load_pins $pins -location [list $x $y] \
        -buffer_name eco_wire_ -net_name eco_wire_net_
    incr wire_buffers
}
estimate_parasitics -placement
foreach corner $corners {
    read_spef -corner $corner $out/eco.spef
}
puts "eco: $wire_buffers wire buffers, [sta::max_slew_violation_count] slew violations on the placement estimate of their nets"

# Repair on the extracted parasitics
puts "eco: repair"

# Repair setup by threshold-voltage swaps
# A swap keeps the cell's outline and routes, so the repaired paths keep their extracted wires. Buffers that the
# repair put on long nets were routed again around the congestion, and on the second pass's database one such net
# went from 71 to 339 ps of wire delay (runs/eco-estimates.rst).
# The repair is held to a few passes over the violating endpoints, because on the first pass's routed database one
# unbounded pass had not ended after 25 minutes.
# The repair estimates the nets of the cells that it swaps from placement, so it judges its later swaps on wires
# shorter than the routed ones. In the twelfth pass it read -25.7 ps after the repair, and sign-off then read
# -143.7 ps on nets that the ECO had not routed again (runs/twelfth-pass.rst). A swap changes no route, so the
# extracted parasitics are read again after each round, and the next round starts from the routed slack.
for {set round 1} {$round <= $::env(ECO_SETUP_ROUNDS)} {incr round} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence $::env(ECO_SETUP_SEQUENCE) -max_passes $::env(ECO_PASSES)
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $out/eco.spef
    }
    puts "eco: setup round $round, with the extracted parasitics read again"
    report_worst_slack -max
    report_tns
}

# Time the input ports' hold earlier for the repair
# A route that the ECO changes beside a port's input wire can take its coupling away. In the eleventh pass a
# neighbour of mem_rsp_tag[26] was routed again, the port net lost 7 fF of its 22 fF, and its path came out 11 ps
# faster than the repair had timed it, 0.74 ps short of hold in shift (runs/thirteenth-pass.rst). The repair
# therefore times the inputs' minimum delay PORT_HOLD_MARGIN under the constraints, which sign-off reads unchanged.
# The SDC's own reference pin is kept, so the delay is replaced in place.
proc tighten_port_hold {} {
    set_input_delay {*}$::outside -min -add_delay [expr {-$::env(PORT_HOLD_MARGIN)}] [all_inputs -no_clocks]
}

# Keep the hold buffers off setup-critical nets
# The hold repair weighs a buffer against the best setup slack among the loads that it takes, and afterwards only
# against the design's worst setup slack. A net with a short and a long path through the same load can thus get a
# buffer in front of the long path: in the nineteenth pass an input port's hold buffer (HB4xp67, 156 ps at SS) sat in
# front of the pending-line match, whose path then missed setup by 118.6 ps (runs/nineteenth-pass.rst). The repair
# therefore first runs with every net whose worst setup slack is under HOLD_SETUP_GUARD held untouched, so that it
# puts its buffers on the short branches behind the point where the paths part. A second run without the guard
# repairs only what the first one could not.
proc setup_critical_nets {guard} {
    set block [ord::get_db_block]
    set nets [dict create]
    set drivers 0
    foreach pin [get_pins -of_objects [get_cells *] -filter "direction == output"] {
        incr drivers
        set slack [get_property $pin slack_max]
        if {$slack ne "INF" && $slack < $guard} {
            set net [get_nets -quiet -of_objects $pin]
            if {$net ne ""} {
                set db_net [sta::sta_to_db_net $net]
                dict set nets [$db_net getName] $db_net
            }
        }
    }
    foreach port [all_inputs -no_clocks] {
        incr drivers
        set slack [get_property $port slack_max]
        if {$slack ne "INF" && $slack < $guard} {
            set term [sta::sta_to_db_port $port]
            if {[$term getNet] ne "NULL"} {
                dict set nets [[$term getNet] getName] [$term getNet]
            }
        }
    }
    if {$drivers == 0} {
        error "eco: no driver pin read for the hold guard"
    }
    return [dict values $nets]
}

# Report the hold buffers that the ECO added with the worst setup slack through each
proc report_hold_buffers {label} {
    global block before
    set count 0
    set failing 0
    set worst ""
    foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] || ![string match HB* [[$inst getMaster] getName]]} {
            continue
        }
        incr count
        set slack [get_property [get_pins [$inst getName]/Y] slack_max]
        if {$slack < 0} {
            incr failing
        }
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    puts "eco: $label: $count hold buffers added, $failing of them on paths that miss setup\
        [expr {$worst eq "" ? "" : [format "(worst %.1f ps)" $worst]}]"
}

proc repair_hold_guarded {nets buffer_percent} {
    set guarded {}
    foreach net $nets {
        if {![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend guarded $net
        }
    }
    puts "eco: [llength $guarded] nets held from the hold repair"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $buffer_percent
    foreach net $guarded {
        $net setDoNotTouch 0
    }
    puts "eco: hold repair without the guard, for what is left"
    repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent $buffer_percent
}

# Repair hold with the kit's hold buffers
# The guard is taken in the functional mode and kept for the shift mode, whose slow shift clock leaves every net
# plenty of setup slack.
set setup_critical [setup_critical_nets $::env(HOLD_SETUP_GUARD)]
puts "eco: [llength $setup_critical] nets under $::env(HOLD_SETUP_GUARD) ps of setup slack"
tighten_port_hold
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_hold_guarded $setup_critical 5
report_hold_buffers "functional mode"

# Repair hold in shift mode
# The functional mode holds scan_en by case analysis, so its paths to the scan-enable pins are timed in shift only.
# The shift constraints read over the functional ones give exactly the shift mode (both orders write the same SDC),
# and the functional ones are read back afterwards.
test_controls free
read_sdc $::env(SHIFT_SDC)
tighten_port_hold
puts "eco: hold in shift mode"
report_worst_slack -min
repair_hold_guarded $setup_critical 1
report_worst_slack -min
read_constraints
set_dont_use $::env(DONT_USE)
report_hold_buffers "both modes"

puts "eco: after the repair, changed nets estimated from placement"
report_worst_slack -max
report_worst_slack -min
report_tns

# Legalize the new and resized cells
# A resized cell keeps its place but may have grown into a neighbour, so it is unlocked to move. A change of
# threshold voltage alone keeps the cell's outline and pins, so such a cell stays locked and keeps its routes.
proc footprint {master} {
    regsub {_ASAP7_75t_(L|SL|R)$} $master {} base
    return $base
}

foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
        set master [lindex [dict get $before $name] 0]
        if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
}

# Legalize the changed cells
# In the ninth pass two clock gates that had been sized up found no legal site among the locked cells (DPL-0036).
# Freeing every cell then moved routed cells by up to 1.6 um, and the pending-table clock nets that were routed
# again came out with up to four times their slew (runs/tenth-pass.rst). A resized cell that finds no site now goes
# back to its old master and place. A new cell that finds none frees the locked cells within 5 um of it.
proc failed_placements {} {
    utl::teeStringBegin
    set failed [catch {detailed_placement} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
        return {}
    }
    set names {}
    foreach {match name} [regexp -all -inline {DPL-0035\]\s+(\S+)} $log] {
        lappend names $name
    }
    if {[llength $names] == 0} {
        error "eco: detailed placement failed ($message) and named no cell"
    }
    return $names
}

set reach [ord::microns_to_dbu 5.0]
for {set attempt 1} {1} {incr attempt} {
    set failed [failed_placements]
    if {[llength $failed] == 0} {
        break
    }
    if {$attempt == 3} {
        error "eco: [llength $failed] cells still find no site after $attempt placements: $failed"
    }
    foreach name $failed {
        set inst [$block findInst $name]
        if {[dict exists $before $name]} {
            lassign [dict get $before $name] master location orient
            $inst swapMaster [[ord::get_db] findMaster $master]
            $inst setOrient $orient
            $inst setLocation {*}$location
            $inst setPlacementStatus LOCKED
            puts "eco: $name finds no site, so it keeps $master"
            continue
        }
        set box [$inst getBBox]
        set freed 0
        foreach other $locked {
            if {[$other getPlacementStatus] ne "LOCKED"} {
                continue
            }
            set other_box [$other getBBox]
            if {[$other_box xMax] > [$box xMin] - $reach && [$other_box xMin] < [$box xMax] + $reach
                    && [$other_box yMax] > [$box yMin] - $reach && [$other_box yMin] < [$box yMax] + $reach} {
                $other setPlacementStatus PLACED
                incr freed
            }
        }
        puts "eco: new cell $name finds no site, so $freed routed cells around it are freed"
    }
}
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Take the routes off the nets of every changed cell
# A cell that moved or changed its outline gets all its nets routed again. A cell that only changed threshold
# voltage keeps its routes. A cell that stays where it is with new connections, after a pin swap, a clone or a new
# buffer on its net, gets only the nets of those pins routed again, since their old wires would otherwise short the
# new nets.
set changed_nets [dict create]
set changed_cells 0
set rewired_cells 0
set swapped_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [cell_state $inst]
    if {[dict exists $before $name]} {
        set was [dict get $before $name]
        set same_outline [expr {[footprint [lindex $was 0]] eq [footprint [lindex $now 0]]}]
        if {$same_outline && [lrange $was 1 2] eq [lrange $now 1 2]} {
            if {[lindex $was 3] eq [lindex $now 3]} {
                if {[lindex $was 0] ne [lindex $now 0]} {
                    incr swapped_cells
                }
                continue
            }
            set old_nets [lindex $was 3]
            foreach {pin net_name} [lindex $now 3] {
                if {![dict exists $old_nets $pin] || [dict get $old_nets $pin] ne $net_name} {
                    dict set changed_nets $net_name [$block findNet $net_name]
                    if {[dict exists $old_nets $pin]} {
                        set old_net [$block findNet [dict get $old_nets $pin]]
                        if {$old_net ne "NULL"} {
                            dict set changed_nets [$old_net getName] $old_net
                        }
                    }
                }
            }
            incr rewired_cells
            continue
        }
        foreach {pin net_name} [lindex $was 3] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set changed_nets $net_name $net
            }
        }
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
        foreach {pin net_name} [lindex [dict get $before $name] 3] {
            set net [$block findNet $net_name]
            if {$net ne "NULL"} {
                dict set changed_nets $net_name $net
            }
        }
    }
}
foreach net [dict values $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: $swapped_cells cells swapped to another threshold voltage in place, $rewired_cells connected anew in place"
puts "eco: $changed_cells cells added, resized or moved, $removed removed, [dict size $changed_nets] nets to route again"

# Route the changed nets globally for eco_route.tcl
# The incremental route is allowed to end with overflow, which the detailed route then resolves, because the
# routed database's own global route already carried some (GRT-0116 stopped the third pass's ECO here).
global_route -end_incremental -allow_congestion -congestion_report_file $out/reports/eco_congestion.rpt

# Check that every net to route again has guides
# The detailed route leaves a net without guides open and reports no marker on it.
set unguided {}
foreach net [dict values $changed_nets] {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [llength [$net getGuides]] == 0} {
        lappend unguided [$net getName]
    }
}
if {[llength $unguided] > 0} {
    error "eco: [llength $unguided] nets to route again have no global route: [lrange $unguided 0 9]"
}

# Save for the detailed route
# No timing is reported here. An estimate on the incremental routes leaves the unchanged nets without wire, and in
# the fourth pass it read +99.7 ps of setup slack and no slew violation where the routed database had -426.7 ps and
# 2,511 pins over. The final database is timed after the detailed route instead.
write_db $out/eco_repair.odb
