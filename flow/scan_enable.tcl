# scan_en distribution

# Read the tree settings
set scan_sizes [lmap name $::env(SCAN_ENABLE_SIZES) {$db findMaster $name}]
set scan_leaf_fanout $::env(SCAN_ENABLE_LEAF_FANOUT)
set scan_leaf_span [ord::microns_to_dbu $::env(SCAN_ENABLE_LEAF_SPAN)]
set scan_branch_fanout $::env(SCAN_ENABLE_BRANCH_FANOUT)
set scan_slew_target $::env(SCAN_ENABLE_SLEW)

# Pick a start size from the list
proc scan_size {name} {
    global db scan_sizes
    set master [$db findMaster $name]
    if {[lsearch -exact $scan_sizes $master] < 0} {
        error "cts: $name is not in SCAN_ENABLE_SIZES"
    }
    return $master
}
set scan_leaf_master [scan_size BUFx4_ASAP7_75t_L]
set scan_branch_master [scan_size BUFx8_ASAP7_75t_L]
set scan_trunk_master [scan_size BUFx16f_ASAP7_75t_L]

# Find the port buffer
set scan_port_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_port_net getITerms]
if {[llength $port_loads] != 1 || ![is_buffer [[lindex $port_loads 0] getInst]]} {
    error "cts: scan_en drives [llength $port_loads] pins instead of its port buffer alone"
}
set scan_port_buffer [[lindex $port_loads 0] getInst]
set scan_root_net [[$scan_port_buffer findITerm Y] getNet]

# Take out any buffers that earlier repair put on the net
set removed 0
set pending [list $scan_root_net]
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach term [$net getITerms] {
        set inst [$term getInst]
        if {![$term isInputSignal] || ![is_buffer $inst]} {
            continue
        }
        set output [[$inst findITerm Y] getNet]
        foreach load [$output getITerms] {
            if {[$load isInputSignal]} {
                $load disconnect
                $load connect $scan_root_net
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
        lappend pending $scan_root_net
    }
}
puts "cts: scan_en, $removed buffers removed from [$scan_root_net getName]"

# Collect the sinks
# Every load behind the port buffer is a sink. Nearly all are SE pins of scan flops and clock gates, and the rest
# are the gates that hold the macro enables low in shift.
set scan_terms {}
set kinds {}
foreach term [$scan_root_net getITerms] {
    if {![$term isInputSignal]} {
        continue
    }
    set master [[$term getInst] getMaster]
    if {[$master isBlock]} {
        error "cts: scan_en reaches macro pin [[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    dict incr kinds "[regsub {x.*} [$master getName] {}]/[[$term getMTerm] getName]"
    lappend scan_terms $term
}
if {[llength [$scan_root_net getBTerms]] > 0} {
    error "cts: [$scan_root_net getName] reaches a port"
}
puts "cts: scan_en sinks [llength $scan_terms]: [join [lmap {kind count} $kinds {format "%s %d" $kind $count}] {, }]"

# Drive each cluster of sinks from a leaf buffer
foreach term $scan_terms {
    $term disconnect
}
set scan_drivers {}
set by_channel [build_leaves $scan_terms $scan_leaf_master $scan_leaf_fanout $scan_leaf_span scan_enable_leaf \
    scan_drivers]
puts "cts: scan_en leaf buffers [llength $scan_drivers]"

# Group the leaf buffers of each channel into branches
set scan_roots {}
dict for {channel items} $by_channel {
    lassign [build_branches $items $scan_branch_master $scan_branch_fanout $scan_leaf_span scan_enable_$channel \
        scan_drivers] root levels
    set level 0
    foreach counts $levels {
        lassign $counts branches below
        puts "cts: scan_en channel $channel level [incr level], $branches branches over $below drivers"
    }
    dict set scan_roots $channel $root
}

# Find the strip under the macro stacks
set strip_y [lindex [stack_strips] 0]

# Run the trunk down to the strip and east along it
# Keep the trunk off the stacks and away from the clock trunk. Over a macro only M6 is left for horizontal wire, and
# it is nearly full. A trunk at the pin height ran 13.7 um below the clock trunk, across the west channel and every
# stack, and on global routes the router then took the clock port net and two clock trunk pieces, with the scan_en
# pieces beside them, to two or three times their length (clk 149 um for 43 um, 188.5 ps of slew at
# clock_trunk_0/A at SS). The strip has M2, M4 and M6, and scan_en has over 7 ns of slack in the shift mode.
$scan_port_buffer swapMaster $scan_trunk_master
lappend scan_drivers $scan_port_buffer
lassign [centre [$scan_port_buffer getBBox]] port_x port_y
set scan_points {}
set drop [expr {($port_y - $strip_y + $trunk_span - 1) / $trunk_span}]
for {set piece 1} {$piece <= $drop} {incr piece} {
    lappend scan_points [list $port_x [expr {$port_y - $piece * ($port_y - $strip_y) / $drop}]]
}
foreach x [trunk_points $port_x $clearance $trunk_span] {
    lappend scan_points [list $x $strip_y]
}
set scan_trunk [add_chain $scan_trunk_master scan_enable_trunk [list $scan_root_net $port_x $port_y] $scan_points \
    scan_drivers]
puts "cts: scan_en trunk of [llength $scan_points] buffers, [expr {max($drop, 0)}] down to the strip at\
    [format %.1f [ord::dbu_to_microns $strip_y]] um"

# Feed each channel root from the nearest trunk stop
dict for {channel root} $scan_roots {
    lassign $root term root_x root_y
    lassign [nearest_stop $scan_trunk $root_x $root_y] net stop_x stop_y distance
    $term connect $net
    puts [format "cts: scan_en channel %s root fed from %s, %.1f um away" $channel [$net getName] \
        [ord::dbu_to_microns $distance]]
}

# Size the drivers to the target slew
size_drivers scan_en $scan_drivers $scan_sizes $scan_slew_target

# Stop on a driver still over the target
fresh_timing
set over 0
foreach driver $scan_drivers {
    set slew [load_slew $driver]
    if {$slew > $scan_slew_target} {
        puts [format "cts: scan_en %s (%s) loads at %.1f ps" [$driver getName] [[$driver getMaster] getName] $slew]
        incr over
    }
}
if {$over > 0} {
    error "cts: scan_en has $over drivers over the target of $scan_slew_target ps"
}

# Report the tree
report_tree scan_en $scan_drivers
