# Buffer trees for scan_en and the reset

# Tell whether an instance is a buffer
proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

# Add a net for a new driver of a tree
proc tree_net {name} {
    global block
    return [odb::dbNet_create $block ${name}_net]
}

# Drive a group of pins from a buffer at their centroid
# Returns the buffer input with its location, in the form that the clustering procs take.
proc drive_cluster {master name members} {
    lassign [centroid $members] x y
    set buffer [add_cell $master $name $x $y [dict create Y [tree_net $name]]]
    foreach member $members {
        [lindex $member 0] connect [[$buffer findITerm Y] getNet]
    }
    return [list [$buffer findITerm A] $x $y]
}

# Drive each cluster of sinks from a leaf buffer
# The sinks are cut by channel as for the clock leaves, except that each cut fills whole clusters. The leaf inputs
# come back by channel, and the buffers are appended to the list named by driver_list.
proc build_leaves {terms master fanout span prefix driver_list} {
    upvar 1 $driver_list drivers
    set by_channel {}
    set number 0
    foreach cluster [clusters_by_channel [sink_list $terms] $fanout $span 1] {
        lassign $cluster channel sinks
        set item [drive_cluster $master ${prefix}_$number $sinks]
        lappend drivers [[lindex $item 0] getInst]
        dict lappend by_channel $channel $item
        incr number
    }
    return $by_channel
}

# Group the leaf buffers of a channel into branches
# Each level takes at most the branch fanout within twice the span of the level below, and the single driver of
# the last level is the channel root. In a trial on the fourth pass's clock-tree database, a scan_en root that
# drove a whole channel at once reached 220 ps on the estimate even as BUFx24, because its wire ran the full height
# of the stacks. Returns the root input and, for each level, its branch count and the number of drivers below it.
proc build_branches {items master fanout leaf_span prefix driver_list} {
    upvar 1 $driver_list drivers
    set levels {}
    set level 1
    set span [expr {2 * $leaf_span}]
    while {$level == 1 || [llength $items] > 1} {
        set next {}
        set number 0
        foreach cluster [split_sinks $items $fanout $span 1] {
            set item [drive_cluster $master ${prefix}_${level}_$number $cluster]
            lappend drivers [[lindex $item 0] getInst]
            lappend next $item
            incr number
        }
        lappend levels [list [llength $next] [llength $items]]
        set items $next
        set span [expr {2 * $span}]
        incr level
    }
    return [list [lindex $items 0] $levels]
}

# Find the strips below and above the macro stacks
proc stack_strips {} {
    global block core
    set low [$core yMax]
    set high [$core yMin]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set low [expr {min($low, [[$inst getBBox] yMin])}]
            set high [expr {max($high, [[$inst getBBox] yMax])}]
        }
    }
    return [list [expr {([$core yMin] + $low) / 2}] [expr {([$core yMax] + $high) / 2}]]
}

# Chain buffers through a list of points
# The chain starts at a stop (net, x and y) and comes back as the list of its stops, that one first.
proc add_chain {master prefix start points driver_list {first 0}} {
    upvar 1 $driver_list drivers
    set stops [list $start]
    set net [lindex $start 0]
    set number $first
    foreach point $points {
        lassign $point x y
        set name ${prefix}_$number
        set buffer [add_cell $master $name $x $y [dict create A $net Y [tree_net $name]]]
        set net [[$buffer findITerm Y] getNet]
        lappend drivers $buffer
        lappend stops [list $net $x $y]
        incr number
    }
    return $stops
}

# Find the stop nearest to a point
# Returns the stop followed by its distance. The first of equally near stops wins.
proc nearest_stop {stops x y} {
    set best {}
    set best_distance 0
    foreach stop $stops {
        lassign $stop net stop_x stop_y
        set distance [expr {abs($stop_x - $x) + abs($stop_y - $y)}]
        if {[llength $best] == 0 || $distance < $best_distance} {
            set best $stop
            set best_distance $distance
        }
    }
    return [list {*}$best $best_distance]
}

# Read the worst slew at the loads of a driver
proc load_slew {driver} {
    set worst 0.0
    set net [get_nets [[[$driver findITerm Y] getNet] getName]]
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    return $worst
}

# Find the delays and slews again on a new timing graph
# After the odb edits of these trees, the timing graph kept a stale slew at the output of a resized driver. In a
# tree step on the seventeenth pass's placement, scan_enable_leaf_372/Y read 131.6 ps as BUFx24 and its loads
# 133.2 ps through every sizing pass, while report_dcalc of the same arc gave 32.1 ps. Neither freeing the test
# controls nor sta::delays_invalid changed the reading, and a new graph (sta::network_changed_non_sdc, which keeps
# the constraints) did. Every slew that sizes or checks a tree is therefore read after one.
proc fresh_timing {} {
    sta::network_changed_non_sdc
    estimate_parasitics -placement
}

# Size every driver until its loads meet the target slew
# The target is read on the placement estimate, with room for the longer global routes. A driver whose master is
# not in the list keeps it.
proc size_drivers {label drivers sizes target} {
    for {set pass 1} {$pass <= 6} {incr pass} {
        fresh_timing
        set raised 0
        set worst 0.0
        foreach driver $drivers {
            set slew [load_slew $driver]
            set worst [expr {max($worst, $slew)}]
            set index [lsearch -exact $sizes [$driver getMaster]]
            if {$slew > $target && $index >= 0 && $index + 1 < [llength $sizes]} {
                $driver swapMaster [lindex $sizes $index+1]
                incr raised
            }
        }
        puts [format "cts: %s sizing pass %d, worst load slew %.1f ps, %d drivers sized up" $label $pass $worst $raised]
        if {$raised == 0} {
            break
        }
    }
}

# Report a tree by master
proc report_tree {label drivers} {
    set masters {}
    foreach driver $drivers {
        dict incr masters [[$driver getMaster] getName]
    }
    puts "cts: $label tree of [llength $drivers] drivers: [join [lmap {name count} $masters {format "%s %d" $name $count}] {, }]"
}
