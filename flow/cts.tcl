# Kintampo-MEE clock tree
set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
load_stage place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set_wire_rc -clock -layer M5

# Read the tree settings
set trunk_master [$db findMaster BUFx24_ASAP7_75t_L]
set spine_master [$db findMaster BUFx16f_ASAP7_75t_L]
set leaf_master [$db findMaster $::env(CLOCK_LEAF_BUFFER)]
set gate_master [$db findMaster $::env(CLOCK_LEAF_GATE)]
set trim_master [$db findMaster BUFx4_ASAP7_75t_L]
set leaf_fanout $::env(CLOCK_LEAF_FANOUT)
set leaf_span [ord::microns_to_dbu $::env(CLOCK_LEAF_SPAN)]
set tap_fanout $::env(CLOCK_TAP_FANOUT)
set macro_level $::env(CLOCK_MACRO_LEVEL)
set port_level $::env(CLOCK_PORT_LEVEL)

# Find the centre of a box and of a list of points
proc centre {box} {
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
    set sum_x 0
    set sum_y 0
    foreach item $items {
        incr sum_x [lindex $item 1]
        incr sum_y [lindex $item 2]
    }
    return [list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]]
}

# Place a new cell at a point and connect its pins
proc add_cell {master name x y connections} {
    global block
    set inst [odb::dbInst_create $block $master $name]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    dict for {pin net} $connections {
        [$inst findITerm $pin] connect $net
    }
    return $inst
}

# Name each new net after its driver
# A net may not share its name with an instance, or Yosys refuses the written netlist.
proc add_net {name} {
    global block
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    return $net
}

# Find the channels between the macro stacks
# Macros whose x ranges overlap form one stack. Every sink is given to the channel nearest in x, so cells in the
# strips above and below a stack are split at the stack's middle.
set stacks {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend stacks [list [$box xMin] [$box xMax]]
    }
}
set merged {}
foreach stack [lsort -integer -index 0 $stacks] {
    lassign $stack low high
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
        lset merged end 1 [expr {max($high, [lindex $merged end 1])}]
    } else {
        lappend merged [list $low $high]
    }
}
set core [$block getCoreArea]
set edge [$core xMin]
set channels {}
foreach stack $merged {
    lappend channels [list $edge [lindex $stack 0]]
    set edge [lindex $stack 1]
}
lappend channels [list $edge [$core xMax]]
set channel_names {west second third east}
if {[llength $channels] != [llength $channel_names]} {
    error "cts: [llength $merged] macro stacks found, the floorplan has three"
}
foreach name $channel_names channel $channels {
    puts [format "cts: channel %s from %.1f to %.1f um" $name [ord::dbu_to_microns [lindex $channel 0]] \
        [ord::dbu_to_microns [lindex $channel 1]]]
}

# Give a point to the nearest channel in x
proc channel_of {x} {
    global channels channel_names
    set best ""
    set best_distance 0
    foreach name $channel_names channel $channels {
        lassign $channel low high
        set distance [expr {$x < $low ? $low - $x : ($x > $high ? $x - $high : 0)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    return $best
}

# Find the registers that capture straight from an input port
# Input budgets count from the mean clock arrival with a minimum delay of 0, so a register that takes an input
# through little more than its port buffer misses hold unless it is clocked before the mean. Those with under
# 30 ps of hold slack on ideal clocks are fed higher up the spine. Registers behind a deeper input path keep their
# place, because an early clock would cost them setup.
set port_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en scan_mode}} {
        lappend port_inputs $port
    }
}
set early_registers {}
set paths [find_timing_paths -from $port_inputs -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 30]
foreach name [lmap path $paths {get_full_name [get_property $path endpoint]}] {
    dict set early_registers [file dirname $name] 1
}
puts "cts: [dict size $early_registers] registers capture from input ports with little hold slack"

# Tell whether a register captures from an input port
proc is_early {inst} {
    global early_registers
    return [dict exists $early_registers [string map {\\ {}} [$inst getName]]]
}

# Find the registers that launch straight to an output port
# Output budgets also count from the mean arrival with a minimum delay of 0, so a register clocked at or before the
# mean that drives a port through little more than its output buffer needs hold delay on the port path. In the
# sixteenth pass about 2,400 of the global route's 3,142 hold buffers stood on the output paths of mesh_rsp_data and
# mem_req_data, in the strips beside the port pins. On ideal clocks the output paths have 30 to 50 ps of hold slack
# at FF (the register, an inverter and the port buffer), which the derates on unshared clock paths nearly take up.
# Those under 60 ps are balanced one delay buffer after the others, which their outputs can spare: the output
# budgets leave 500 to 600 ps of the period.
set late_registers {}
set paths [find_timing_paths -to [all_outputs] -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 60]
foreach path $paths {
    set register [file dirname [get_full_name [get_property $path startpoint]]]
    if {$register ne "."} {
        dict set late_registers $register 1
    }
}
puts "cts: [dict size $late_registers] registers launch to output ports with little hold slack"

# Tell whether a register launches to an output port
proc is_late {inst} {
    global late_registers
    return [dict exists $late_registers [string map {\\ {}} [$inst getName]]]
}

# Collect the root clock's sinks
# A gate is any cell on the root net with a GCLK output. Every load behind a gate must be a register.
set root_net [[$block findBTerm clk] getNet]
set gates {}
set ungated {}
set macro_pins {}
foreach term [$root_net getITerms] {
    set inst [$term getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macro_pins $term
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
        lappend gates $inst
    } elseif {[[$term getMTerm] getSigType] eq "CLOCK" || [[$term getMTerm] getName] eq "CLK"} {
        lappend ungated $term
    } else {
        error "cts: [$inst getName]/[[$term getMTerm] getName] on the root clock is neither a register, a gate nor a macro"
    }
}
puts "cts: [llength $gates] clock gates, [llength $ungated] ungated registers, [llength $macro_pins] macro clock pins"

# List clock pins with their cell centres
proc sink_list {terms} {
    set sinks {}
    foreach term $terms {
        lassign [centre [[$term getInst] getBBox]] x y
        lappend sinks [list $term $x $y]
    }
    return $sinks
}

# Split sinks into clusters of at most fanout sinks within span on each side
# Each set is halved, or with fill cut so that the first part fills whole clusters.
proc split_sinks {sinks fanout span {fill 0}} {
    set xs [lmap sink $sinks {lindex $sink 1}]
    set ys [lmap sink $sinks {lindex $sink 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $sinks] <= $fanout && $width <= $span && $height <= $span} {
        return [list $sinks]
    }
    set index [expr {$width >= $height ? 1 : 2}]
    set sorted [lsort -integer -index $index $sinks]
    set count [llength $sorted]
    set parts [expr {($count + $fanout - 1) / $fanout}]
    set half [expr {$fill && $parts > 1 ? $count * ($parts / 2) / $parts : $count / 2}]
    return [concat [split_sinks [lrange $sorted 0 $half-1] $fanout $span $fill] \
        [split_sinks [lrange $sorted $half end] $fanout $span $fill]]
}

# Give a cluster its lead over the others
# A cluster whose registers are mostly input-port captures leads by one delay buffer (1), one whose registers are
# mostly output-port launches lags by one (-1), and any other has none (0).
proc early_cluster {sinks} {
    set early 0
    set late 0
    foreach sink $sinks {
        set inst [[lindex $sink 0] getInst]
        incr early [is_early $inst]
        incr late [is_late $inst]
    }
    if {2 * $early > [llength $sinks]} {
        return 1
    }
    return [expr {2 * $late > [llength $sinks] ? -1 : 0}]
}

# Split sinks by channel, then into clusters
proc clusters_by_channel {sinks fanout span {fill 0}} {
    set by_channel {}
    foreach sink $sinks {
        dict lappend by_channel [channel_of [lindex $sink 1]] $sink
    }
    set clusters {}
    dict for {channel members} $by_channel {
        foreach cluster [split_sinks $members $fanout $span $fill] {
            lappend clusters [list $channel $cluster]
        }
    }
    return $clusters
}

# Clone the gates per cluster
# The first cluster keeps the gate and its net, and the others get clones with the same enable and test enable
# pins. Every gate is upsized to drive its cluster without a buffer behind it.
set drivers {}
set clones 0
foreach gate $gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set terms {}
    foreach term [$gated_net getITerms] {
        if {[$term getInst] eq $gate} {
            continue
        }
        if {[[[$term getInst] getMaster] isBlock] || [[[$term getInst] getMaster] findMTerm GCLK] ne "NULL"} {
            error "cts: [$gated_net getName] drives [[$term getInst] getName], which is no register"
        }
        lappend terms $term
    }
    [$gate findITerm CLK] disconnect
    set number 0
    foreach cluster [clusters_by_channel [sink_list $terms] $leaf_fanout $leaf_span] {
        lassign $cluster channel sinks
        lassign [centroid $sinks] x y
        if {$number == 0} {
            set driver $gate
            $gate swapMaster $gate_master
            set width [$gate_master getWidth]
            set height [$gate_master getHeight]
            $gate setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        } else {
            set net [add_net "[$gated_net getName]_cluster$number"]
            set driver [add_cell $gate_master "[$gate getName]_cluster$number" $x $y \
                [dict create ENA $enable SE $test_enable GCLK $net]]
            foreach sink $sinks {
                set term [lindex $sink 0]
                $term disconnect
                $term connect $net
            }
            incr clones
        }
        lappend drivers [list [$driver findITerm CLK] $x $y $channel [early_cluster $sinks]]
        incr number
    }
}
puts "cts: $clones clock gates cloned, [llength $drivers] gated clusters"

# Drive each cluster of ungated registers from a leaf buffer
set number 0
foreach term $ungated {
    $term disconnect
}
foreach cluster [clusters_by_channel [sink_list $ungated] $leaf_fanout $leaf_span] {
    lassign $cluster channel sinks
    lassign [centroid $sinks] x y
    set net [add_net "clock_leaf_$number"]
    set buffer [add_cell $leaf_master "clock_leaf_$number" $x $y [dict create Y $net]]
    foreach sink $sinks {
        [lindex $sink 0] connect $net
    }
    lappend drivers [list [$buffer findITerm A] $x $y $channel [early_cluster $sinks]]
    incr number
}
puts "cts: $number ungated clusters"

# Build a spine in each channel
# The leaf drivers of a channel are halved across their longer side at every level, and each level's buffer
# stands midway between the two below it, so every leaf driver of a channel sits behind the same number of stages
# and about the same wire. The depth is the least that keeps each tap to the tap fanout.
set spine_nodes {}
proc build_spine {name items level} {
    global spine_master spine_nodes
    lassign [centroid $items] x y
    set net [add_net $name]
    if {$level == 0} {
        foreach item $items {
            [lindex $item 0] connect $net
        }
    } else {
        set xs [lmap item $items {lindex $item 1}]
        set ys [lmap item $items {lindex $item 2}]
        set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
        set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $items]
        set half [expr {[llength $sorted] / 2}]
        set lower [build_spine ${name}_0 [lrange $sorted 0 $half-1] [expr {$level - 1}]]
        set upper [build_spine ${name}_1 [lrange $sorted $half end] [expr {$level - 1}]]
        set x [expr {([lindex $lower 1] + [lindex $upper 1]) / 2}]
        set y [expr {([lindex $lower 2] + [lindex $upper 2]) / 2}]
        foreach child [list $lower $upper] {
            [lindex $child 0] connect $net
        }
    }
    set buffer [add_cell $spine_master $name $x $y [dict create Y $net]]
    lappend spine_nodes [list $level $net $x $y]
    return [list [$buffer findITerm A] $x $y]
}

# Find the buffer that drives a spine net
proc spine_driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    error "cts: [$net getName] has no driver"
}

set channel_roots {}
foreach channel $channel_names {
    set items {}
    foreach driver $drivers {
        if {[lindex $driver 3] eq $channel} {
            lappend items [lrange $driver 0 2]
        }
    }
    set levels 1
    while {[llength $items] > ($tap_fanout << $levels)} {
        incr levels
    }
    set root [build_spine "clock_spine_$channel" $items $levels]
    dict set channel_roots $channel $root
    puts "cts: channel $channel spine of $levels levels over [llength $items] leaf drivers"
}

# Move the early clusters up the spine
set early_drivers 0
foreach driver $drivers {
    if {[lindex $driver 4] != 1} {
        continue
    }
    set term [lindex $driver 0]
    set net [$term getNet]
    for {set level 0} {$level < $port_level} {incr level} {
        set net [[[spine_driver $net] findITerm A] getNet]
    }
    $term disconnect
    $term connect $net
    incr early_drivers
}
puts "cts: $early_drivers leaf drivers moved $port_level spine levels up for input ports"

# Clock each macro early from a spine node
# A macro clock pin is driven by its own buffer from the nearest spine node of the set level, which skips the lower
# spine levels and the leaf driver, so the macro's clock edge comes before that of the registers that feed it.
foreach term $macro_pins {
    $term disconnect
    set macro [$term getInst]
    lassign [centre [$term getBBox]] x y
    set best ""
    set best_distance 0
    foreach node $spine_nodes {
        lassign $node level net node_x node_y
        if {$level != $macro_level} {
            continue
        }
        set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    set name "clock_macro_[llength [$block getNets]]"
    set net [add_net $name]
    set buffer [add_cell $leaf_master $name $x $y [dict create A $best Y $net]]
    $term connect $net
    puts [format "cts: %s clocked from %s, %.1f um away" [$macro getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Build the trunk along the channels
# The trunk runs east from the clock pin at the pin's height, with a buffer beside each side of every macro stack.
# No piece may be longer than the trunk span, because the global routes of a trunk with one buffer per channel took
# its wire over the stacks at about twice its length (26.8 fF and 119 ps at SS on the 78 um segment to the second
# channel, against 42 ps on the placement estimate).
lassign [centre [[$block findBTerm clk] getBBox]] pin_x pin_y
set clearance [expr {[ord::microns_to_dbu $::env(MACRO_HALO_X)] + [$trunk_master getWidth]}]
set trunk_span [ord::microns_to_dbu $::env(CLOCK_TRUNK_SPAN)]

# Place trunk stops beside each stack and cut every piece longer than the span
proc trunk_points {start clearance span} {
    global merged
    set stops {}
    foreach stack $merged {
        lappend stops [expr {[lindex $stack 0] - $clearance}] [expr {[lindex $stack 1] + $clearance}]
    }
    set points {}
    set last $start
    foreach stop [lsort -integer $stops] {
        set pieces [expr {($stop - $last + $span - 1) / $span}]
        for {set piece 1} {$piece <= $pieces} {incr piece} {
            set x [expr {$last + $piece * ($stop - $last) / $pieces}]
            foreach stack $merged {
                if {$x > [lindex $stack 0] - $clearance && $x < [lindex $stack 1] + $clearance} {
                    error "cts: trunk buffer at [ord::dbu_to_microns $x] um would stand on a macro stack"
                }
            }
            lappend points $x
        }
        set last $stop
    }
    return $points
}
set points [trunk_points $pin_x $clearance $trunk_span]

# Place the trunk buffers
set previous $root_net
set trunk {}
foreach x $points {
    set name "clock_trunk_[llength $trunk]"
    set net [add_net $name]
    add_cell $trunk_master $name $x $pin_y [dict create A $previous Y $net]
    lappend trunk [list $net $x]
    set previous $net
}
puts "cts: trunk of [llength $trunk] buffers at [join [lmap point $trunk {format %.1f [ord::dbu_to_microns [lindex $point 1]]}]] um"

# Feed each channel root from its nearest trunk buffer
# A channel nearer the pin makes up its missing trunk stages with buffers of its own beside that trunk buffer, so
# every channel root sits behind the same number of stages.
set taps {}
foreach channel $channel_names {
    set root_x [lindex [dict get $channel_roots $channel] 1]
    set tap 0
    for {set index 1} {$index < [llength $trunk]} {incr index} {
        if {abs([lindex $trunk $index 1] - $root_x) < abs([lindex $trunk $tap 1] - $root_x)} {
            set tap $index
        }
    }
    dict set taps $channel $tap
}
set depth [expr {[tcl::mathfunc::max {*}[dict values $taps]] + 1}]
foreach channel $channel_names {
    set root_term [lindex [dict get $channel_roots $channel] 0]
    set tap [dict get $taps $channel]
    lassign [lindex $trunk $tap] feed x
    for {set stage [expr {$tap + 1}]} {$stage < $depth} {incr stage} {
        set stage_net [add_net "clock_trunk_${channel}_$stage"]
        add_cell $spine_master "clock_trunk_${channel}_$stage" $x $pin_y [dict create A $feed Y $stage_net]
        set feed $stage_net
    }
    $root_term connect $feed
    puts "cts: channel $channel fed from clock_trunk_$tap, behind $depth stages"
}

# Re-read the constraints with the trunk in place
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Report the trunk slew on the placement estimate
estimate_parasitics -placement
foreach pin [get_pins clock_trunk_*/A] {
    puts [format "cts: %s slew %.1f ps at SS" [get_full_name $pin] [get_property $pin slew_max]]
}

# Size up the slow drivers of the tree
# A gate or buffer whose loads see more than CLOCK_DRIVER_SLEW at SS on the placement estimate steps up its ladder,
# before the trim and the balance level measure arrivals. On the ninth pass's clock-tree database this rule marks 62
# gates and 3 spine taps, among them 18 of the 19 gates and all 3 taps whose loads were over 54 ps at TT on the routed
# wires. The ECO leaves gates alone, because a gate that it sizes gets its nets routed again through the
# congestion (runs/tenth-pass.rst).
set driver_slew $::env(CLOCK_DRIVER_SLEW)

# Split a spine buffer's loads with a twin on the same net
# A spine buffer at BUFx24 whose loads are still over CLOCK_DRIVER_SLEW drives too much wire for any size. In the
# twelfth pass three taps, each with 15 to 19 loads over up to 37 by 61 um, read 63.5 to 65.4 ps at TT on routed
# wires (runs/twelfth-pass.rst). Its loads are halved across their longer side, and a twin of the same size on the
# same net above takes one half, so both halves keep the tap's depth.
proc split_spine {inst} {
    global block
    set net [[$inst findITerm Y] getNet]
    set items {}
    foreach term [$net getITerms] {
        if {[$term isInputSignal]} {
            lassign [centre [[$term getInst] getBBox]] x y
            lappend items [list $term $x $y]
        }
    }
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width > $height ? 1 : 2}] $items]
    set half [expr {[llength $sorted] / 2}]
    set lower [lrange $sorted 0 $half-1]
    set upper [lrange $sorted $half end]

    set name "[$inst getName]_twin"
    set twin_net [add_net $name]
    lassign [centroid $upper] x y
    add_cell [$inst getMaster] $name $x $y [dict create A [[$inst findITerm A] getNet] Y $twin_net]
    foreach item $upper {
        [lindex $item 0] disconnect
        [lindex $item 0] connect $twin_net
    }
    lassign [centroid $lower] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    puts "cts: [$inst getName] split, [llength $lower] and [llength $upper] loads"
}

for {set round 1} {$round <= 6} {incr round} {
    lassign [clock_tree_walk] clock_nets clock_loads
    set stepped 0
    set split 0
    set worst 0.0
    foreach driver [clock_drivers $clock_loads] {
        lassign $driver cell net
        set slew [clock_load_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $driver_slew} {
            continue
        }
        set inst [sta::sta_to_db_inst $cell]
        set size [next_clock_size [[$inst getMaster] getName]]
        if {$size ne ""} {
            $inst swapMaster [$db findMaster $size]
            incr stepped
        } elseif {[string match clock_spine_* [$inst getName]]} {
            split_spine $inst
            incr split
        }
    }
    puts [format "cts: driver sizing round %d, worst load slew %.1f ps at SS, %d stepped up, %d split" \
        $round $worst $stepped $split]
    if {$stepped == 0 && $split == 0} {
        break
    }
    if {$split > 0} {
        estimate_parasitics -placement
    }
}

# Trim the channels to one arrival
# The trunk stages of a channel near the pin carry almost no wire, so its leaf drivers see the clock early. Each
# channel root gets one trim buffer for every CLOCK_TRIM_STEP by which the mean late arrival at its leaf drivers at SS
# is ahead of the latest channel, with a remainder of 0.6 step or more counted as a whole one. The stage that drives
# each root is then sized to bring the channel closest to the median channel.

# Measure each channel's mean arrival
proc channel_arrivals {} {
    global drivers
    estimate_parasitics -placement
    set sums {}
    set counts {}
    foreach driver $drivers {
        lassign $driver term x y channel lead
        if {$lead != 0} {
            continue
        }
        set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
        dict incr counts $channel
        if {![dict exists $sums $channel]} {
            dict set sums $channel 0.0
        }
        dict set sums $channel [expr {[dict get $sums $channel] + [get_property $pin arrival_max_rise]}]
    }
    set means {}
    dict for {channel sum} $sums {
        dict set means $channel [expr {$sum / [dict get $counts $channel]}]
    }
    puts "cts: channel arrivals [join [lmap {name mean} $means {format "%s %.1f" $name $mean}]]"
    return $means
}

# Add whole trim buffers to the early channels
set trim_step $::env(CLOCK_TRIM_STEP)
set trims 0
set means [channel_arrivals]
set latest [tcl::mathfunc::max {*}[dict values $means]]
foreach channel $channel_names {
    set count [expr {int(($latest - [dict get $means $channel]) / $trim_step + 0.4)}]
    set root_term [lindex [dict get $channel_roots $channel] 0]
    lassign [centre [[$root_term getInst] getBBox]] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        set feed [$root_term getNet]
        set net [add_net "clock_trim_$trims"]
        add_cell $trim_master "clock_trim_$trims" $x $y [dict create A $feed Y $net]
        $root_term disconnect
        $root_term connect $net
        incr trims
    }
}
puts "cts: $trims trim buffers"

# Size the stage in front of each channel root
set trim_sizes {}
foreach name $::env(CLOCK_TRIM_SIZES) {
    lappend trim_sizes [$db findMaster $name]
}
set means [channel_arrivals]
set target [lindex [lsort -real [dict values $means]] [expr {[llength $channel_names] / 2}]]
foreach channel $channel_names {
    set root_term [lindex [dict get $channel_roots $channel] 0]
    set stage [spine_driver [$root_term getNet]]
    set best [$stage getMaster]
    set best_error [expr {abs([dict get $means $channel] - $target)}]
    foreach master $trim_sizes {
        $stage swapMaster $master
        set error [expr {abs([dict get [channel_arrivals] $channel] - $target)}]
        if {$error < $best_error} {
            set best $master
            set best_error $error
        }
    }
    $stage swapMaster $best
    puts [format "cts: channel %s root driven by %s, %.1f ps from %.1f ps" $channel [$best getName] $best_error $target]
}

# Balance the leaf drivers to one arrival
# Inside a channel the leaf drivers differ by their load, their kind and the wire from their tap, so their
# registers spread over about 70 ps at SS after the channels are trimmed. Each early driver gets BUFx2 delay buffers
# in front of its clock input. The target is the arrival that 90% of the drivers reach, so the heaviest clusters stay
# a little late instead of raising every other cluster to their arrival. The input-port clusters are balanced to one
# delay buffer ahead of the others and the output-port clusters to one behind, which keeps both inside the port
# window and gives their port paths hold slack.
set delay_master [$db findMaster BUFx2_ASAP7_75t_L]
set delays 0

# Measure each leaf driver's arrivals
proc driver_arrivals {} {
    global drivers
    estimate_parasitics -placement
    set arrivals {}
    foreach driver $drivers {
        set inst [[lindex $driver 0] getInst]
        set output [$inst findITerm GCLK]
        if {$output eq "NULL"} {
            set output [$inst findITerm Y]
        }
        set late 0.0
        set early 0.0
        set count 0
        foreach term [[$output getNet] getITerms] {
            if {![$term isOutputSignal]} {
                set pin [get_pins "[[$term getInst] getName]/[[$term getMTerm] getName]"]
                set late [expr {$late + [get_property $pin arrival_max_rise]}]
                set early [expr {$early + [get_property $pin arrival_min_rise]}]
                incr count
            }
        }
        lappend arrivals [list [expr {$late / $count}] [expr {$early / $count}]]
    }
    return $arrivals
}

# Print the spread of the leaf drivers at both corners
proc report_drivers {label arrivals} {
    global drivers
    foreach group {0 1 -1} {
        set slow {}
        set fast {}
        foreach driver $drivers arrival $arrivals {
            if {[lindex $driver 4] == $group} {
                lappend slow [lindex $arrival 0]
                lappend fast [lindex $arrival 1]
            }
        }
        if {[llength $slow] == 0} {
            continue
        }
        puts [format "cts: %s, %s leaf drivers %d, SS %.1f to %.1f ps, FF %.1f to %.1f ps" $label \
            [dict get {0 other 1 input-port -1 output-port} $group] [llength $slow] [tcl::mathfunc::min {*}$slow] \
            [tcl::mathfunc::max {*}$slow] [tcl::mathfunc::min {*}$fast] [tcl::mathfunc::max {*}$fast]]
    }
}

# Put one delay buffer in front of a leaf driver
proc add_delay {driver} {
    global delay_master delays
    lassign $driver term x y
    set net [add_net "clock_delay_$delays"]
    add_cell $delay_master "clock_delay_$delays" $x $y [dict create A [$term getNet] Y $net]
    $term disconnect
    $term connect $net
    incr delays
}

# Find the 90% arrival of the other drivers
proc target_arrivals {arrivals} {
    global drivers
    set slow {}
    set fast {}
    foreach driver $drivers arrival $arrivals {
        if {[lindex $driver 4] == 0} {
            lappend slow [lindex $arrival 0]
            lappend fast [lindex $arrival 1]
        }
    }
    set index [expr {int(0.9 * ([llength $slow] - 1))}]
    return [list [lindex [lsort -real $slow] $index] [lindex [lsort -real $fast] $index]]
}

# Choose the number of delay buffers for one driver
# A delay buffer slows down more from FF to SS than the tree does (about 2.0 against 1.6 times), so no whole count
# meets both corners exactly. The count with the least error against the skew budgets at SS and FF is taken.
set slow_skew [expr {double($::env(CLOCK_SKEW_SS))}]
set fast_skew [expr {double($::env(CLOCK_SKEW_FF))}]
proc delay_count {arrival slow_target fast_target} {
    global slow_step fast_step slow_skew fast_skew
    lassign $arrival slow fast
    set best 0
    set best_error [expr {max(abs($slow_target - $slow) / $slow_skew, abs($fast_target - $fast) / $fast_skew)}]
    for {set count 1} {$count <= 8} {incr count} {
        set error [expr {max(abs($slow_target - $slow - $count * $slow_step) / $slow_skew, \
            abs($fast_target - $fast - $count * $fast_step) / $fast_skew)}]
        if {$error < $best_error} {
            set best $count
            set best_error $error
        }
    }
    return $best
}

# Measure one delay buffer in front of the earliest leaf driver
set arrivals [driver_arrivals]
report_drivers "before balance" $arrivals
lassign [target_arrivals $arrivals] slow_target fast_target
set earliest 0
for {set index 1} {$index < [llength $drivers]} {incr index} {
    if {[lindex $arrivals $index 0] < [lindex $arrivals $earliest 0]} {
        set earliest $index
    }
}
add_delay [lindex $drivers $earliest]
set before [lindex $arrivals $earliest]
set arrivals [driver_arrivals]
set slow_step [expr {[lindex $arrivals $earliest 0] - [lindex $before 0]}]
set fast_step [expr {[lindex $arrivals $earliest 1] - [lindex $before 1]}]
puts [format "cts: target %.1f ps at SS and %.1f ps at FF, one delay buffer adds %.1f ps and %.1f ps" \
    $slow_target $fast_target $slow_step $fast_step]
if {$slow_step < 5 || $fast_step < 3} {
    error "cts: a delay buffer measured [format %.1f $slow_step] ps at SS and [format %.1f $fast_step] ps at FF"
}

# Add delay buffers in two passes against the same target
for {set pass 1} {$pass <= 2} {incr pass} {
    set added 0
    foreach driver $drivers arrival $arrivals {
        set lead [lindex $driver 4]
        set count [delay_count $arrival [expr {$slow_target - $lead * $slow_step}] \
            [expr {$fast_target - $lead * $fast_step}]]
        for {set stage 0} {$stage < $count} {incr stage} {
            add_delay $driver
            incr added
        }
    }
    set arrivals [driver_arrivals]
    report_drivers "balance pass $pass, $added delay buffers" $arrivals
}
puts "cts: $delays delay buffers in front of leaf drivers"

# Clock the write-critical macros with the registers
# Every macro is clocked from a spine node above the taps so that its read data start early. On the twentieth pass's
# routed database the line-buffer macros had over 200 ps of read slack and missed their writes by up to 99 ps, about
# the lead of their clock (runs/twentieth-pass.rst), so the macros that CLOCK_LATE_MACROS names get delay buffers in
# front of their clock buffer, up to the registers' target arrival.
estimate_parasitics -placement
foreach term $macro_pins {
    set macro [$term getInst]
    if {![string match $::env(CLOCK_LATE_MACROS) [$macro getName]]} {
        continue
    }
    set buffer_input ""
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set buffer_input [[$other getInst] findITerm A]
        }
    }
    set pin [get_pins "[$macro getName]/[[$term getMTerm] getName]"]
    set arrival [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    set count [delay_count $arrival $slow_target $fast_target]
    lassign [centre [$term getBBox]] x y
    for {set stage 0} {$stage < $count} {incr stage} {
        add_delay [list $buffer_input $x $y]
    }
    puts [format "cts: %s clocked %d delay buffers later, from %.1f ps at SS" [$macro getName] $count [lindex $arrival 0]]
}

# Re-read the constraints with the tree in place
# The port budgets then count from the mean clock arrival at the registers.
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew

# Build the scan_en tree on the placed and cloned clock gates
source $::env(FLOW_DIR)/buffer_tree.tcl
source $::env(FLOW_DIR)/scan_enable.tcl

# Build the reset tree
source $::env(FLOW_DIR)/reset_tree.tcl
set cells_before_repair [llength [$block getInsts]]

# Repair setup, then hold at both corners
# The kit's hold buffers are freed for this step only, since they take far less area than chains of BUFx2.
puts "cts: timing repair"
test_controls free
repair_design
test_controls held
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
set cells_before_hold [llength [$block getInsts]]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30
puts "cts: [expr {[llength [$block getInsts]] - $cells_before_hold}] hold buffers"

# Legalize
puts "cts: detailed placement"
detailed_placement
check_placement -verbose
check_macros

# Report timing at both corners
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -corner SS
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew} -corner FF
report_worst_slack -max
report_worst_slack -min
report_tns
report_unit_paths 2000
report_design_area
write_db $out/cts.odb

# Count the hold buffers in front of the macro inputs
# Each macro input is traced back through buffers, and those that hold repair added are counted once.
set macro_hold {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            while {[$term isInputSignal] && $net ne "NULL"} {
                set driver ""
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
                if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
                    break
                }
                if {[string match hold* [file tail [$driver getName]]]} {
                    dict set macro_hold [$driver getName] 1
                }
                set term [$driver findITerm A]
                set net [$term getNet]
            }
        }
    }
}
puts "cts: [dict size $macro_hold] hold buffers in front of macro inputs"
