# Synchronous reset distribution

# Read the tree settings
set reset_sizes [lmap name $::env(RESET_SIZES) {$db findMaster $name}]
set reset_leaf_fanout $::env(RESET_LEAF_FANOUT)
set reset_leaf_span [ord::microns_to_dbu $::env(RESET_LEAF_SPAN)]
set reset_branch_fanout $::env(RESET_BRANCH_FANOUT)
set reset_slew_target $::env(RESET_SLEW)
set reset_leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set reset_branch_master [$db findMaster BUFx8_ASAP7_75t_L]
set reset_trunk_master [$db findMaster BUFx16f_ASAP7_75t_L]
set reset_invert_master [$db findMaster INVx8_ASAP7_75t_L]

# Find the reset register
# It is the one register whose D pin takes rst_n through buffers alone. The ready outputs take the pin through logic.
set reset_register ""
set pending [list [[$block findBTerm rst_n] getNet]]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_buffer $inst]} {
            lappend pending [[$inst findITerm Y] getNet]
        } elseif {[[$term getMTerm] getName] eq "D"} {
            if {$reset_register ne ""} {
                error "cts: rst_n reaches the D pins of [$reset_register getName] and [$inst getName]"
            }
            set reset_register $inst
        }
    }
}
if {$reset_register eq ""} {
    error "cts: no register takes rst_n through buffers alone"
}
set reset_root_net [[$reset_register findITerm QN] getNet]

# Collect the sinks behind the buffers and inverters that placement put on the reset
# A sink's polarity is the number of inverters in front of it, modulo two. The scan input of the next register in
# the chain is a sink like any other.
set reset_sinks [dict create 0 {} 1 {}]
set reset_repeaters {}
set pending [list [list $reset_root_net 0]]
while {[llength $pending] > 0} {
    lassign [lindex $pending end] net polarity
    set pending [lrange $pending 0 end-1]
    if {[llength [$net getBTerms]] > 0} {
        error "cts: [$net getName] on the reset reaches a port"
    }
    foreach term [$net getITerms] {
        if {![$term isInputSignal]} {
            continue
        }
        set inst [$term getInst]
        set name [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock]} {
            error "cts: the reset reaches macro pin [$inst getName]/[[$term getMTerm] getName]"
        } elseif {[regexp {^(BUF|HB|INV)} $name]} {
            lappend reset_repeaters $inst
            lappend pending [list [[$inst findITerm Y] getNet] [expr {[string match INV* $name] ? 1 - $polarity : $polarity}]]
        } else {
            dict lappend reset_sinks $polarity $term
        }
    }
}

# Take the repeaters out
foreach term [concat {*}[dict values $reset_sinks]] {
    $term disconnect
}
foreach inst $reset_repeaters {
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
}
puts "cts: reset from [$reset_register getName], [llength $reset_repeaters] repeaters removed,\
    [llength [dict get $reset_sinks 0]] sinks on the register's output and [llength [dict get $reset_sinks 1]] behind\
    an inversion"

# Drive each cluster of sinks from a leaf buffer, and group the leaves of a channel into branches
# Each polarity has a tree of its own in every channel. The channel root of the inverted sinks is an inverter, so
# that a single trunk carries the register's output.
set reset_drivers {}
set reset_roots {}
foreach polarity {0 1} {
    set by_channel [build_leaves [dict get $reset_sinks $polarity] $reset_leaf_master $reset_leaf_fanout \
        $reset_leaf_span reset_leaf_$polarity reset_drivers]
    dict for {channel items} $by_channel {
        lassign [build_branches $items $reset_branch_master $reset_branch_fanout $reset_leaf_span \
            reset_${polarity}_$channel reset_drivers] root levels
        if {$polarity} {
            [[lindex $root 0] getInst] swapMaster $reset_invert_master
        }
        lappend reset_roots [list $channel $polarity {*}$root]
        puts "cts: reset polarity $polarity channel $channel, [llength $levels] levels"
    }
}

# Run the trunk to the nearer strip beside the macro stacks and east along it
# Over a stack only M6 is left for horizontal wire, and the clock trunk runs at the clock pin's height, so the reset
# runs in a strip like the scan_en trunk. A buffer stands beside the register, because its scan flop drives weakly,
# and no piece of the trunk is longer than the trunk span.
lassign [stack_strips] low_strip high_strip
lassign [centre [$reset_register getBBox]] register_x register_y
set reset_strip_y [expr {abs($register_y - $low_strip) <= abs($register_y - $high_strip) ? $low_strip : $high_strip}]
set reset_points [list [list $register_x $register_y]]
set move [expr {(abs($reset_strip_y - $register_y) + $trunk_span - 1) / $trunk_span}]
for {set piece 1} {$piece <= $move} {incr piece} {
    lappend reset_points [list $register_x [expr {$register_y + $piece * ($reset_strip_y - $register_y) / $move}]]
}
foreach x [trunk_points $register_x $clearance $trunk_span] {
    lappend reset_points [list $x $reset_strip_y]
}
set reset_trunk [add_chain $reset_trunk_master reset_trunk [list $reset_root_net $register_x $register_y] \
    $reset_points reset_drivers]

# Drop the register's output from the stops, so that it drives the first trunk buffer alone
set reset_trunk [lrange $reset_trunk 1 end]
puts "cts: reset trunk of [llength $reset_trunk] buffers, from the register at [format %.1f\
    [ord::dbu_to_microns $register_y]] um to the strip at [format %.1f [ord::dbu_to_microns $reset_strip_y]] um"

# Feed each channel root from the nearest trunk stop
# A feed longer than the trunk span gets repeaters on the straight line, as the trunk does.
foreach root $reset_roots {
    lassign $root channel polarity term root_x root_y
    lassign [nearest_stop $reset_trunk $root_x $root_y] net stop_x stop_y distance
    set pieces [expr {($distance + $trunk_span - 1) / $trunk_span}]
    set feed_points {}
    for {set piece 1} {$piece < $pieces} {incr piece} {
        lappend feed_points [list [expr {$stop_x + $piece * ($root_x - $stop_x) / $pieces}] \
            [expr {$stop_y + $piece * ($root_y - $stop_y) / $pieces}]]
    }
    set feed [add_chain $reset_trunk_master reset_${polarity}_${channel}_feed [list $net $stop_x $stop_y] \
        $feed_points reset_drivers 1]
    $term connect [lindex $feed end 0]
    puts [format "cts: reset polarity %d channel %s root fed from %s, %.1f um away through %d repeaters" $polarity \
        $channel [$net getName] [ord::dbu_to_microns $distance] [expr {max($pieces - 1, 0)}]]
}

# Size every buffer until its loads meet the target slew
# The channel roots of the inverted sinks keep their inverter.
size_drivers reset $reset_drivers $reset_sizes $reset_slew_target

# Report the tree
report_tree reset $reset_drivers
