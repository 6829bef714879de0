# Scan swap and stitch

# Replace every DFFHQN by the SDFH of the same drive
# scan_replace fails on ASAP7, so the flops are rebuilt in the database under their own names. SDFH has only QN,
# exactly as DFFHQN, so the function is unchanged and every chain inverts at each flop.
proc swap_scan_flops {} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set count 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        if {$scan_master eq "NULL"} {
            error "no scan flop for [$master getName]"
        }
        set name [$inst getName]
        set nets {}
        foreach pin {D CLK QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst
        set scan_flop [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan_flop findITerm $pin] connect $net
            }
        }
        [$scan_flop findITerm SE] connect $scan_enable
        incr count
    }
    puts "scan: $count flops swapped to SDFH"
    foreach inst [$block getInsts] {
        if {[string match DFF* [[$inst getMaster] getName]]} {
            error "flop [$inst getName] ([[$inst getMaster] getName]) has no scan twin"
        }
    }
}

# Take the pool's flop nearest a port
proc take_nearest {pool_name port_name} {
    upvar 1 $pool_name pool
    set port_box [[[ord::get_db_block] findBTerm $port_name] getBBox]
    set port_x [$port_box xMin]
    set port_y [$port_box yMin]
    set best 0
    set best_distance -1
    for {set index 0} {$index < [llength $pool]} {incr index} {
        lassign [lindex $pool $index] inst x y
        set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
        if {$best_distance < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    set flop [lindex $pool $best]
    set pool [lreplace $pool $best $best]
    return $flop
}

# Stitch the scan flops into chains by clock group and location
# Flops that share a clock net are kept together, in a serpentine of rows inside the group, and the groups follow
# each other by centroid. Neighbours in a chain then share a clock branch, so the shift paths need few hold
# buffers after the tree is built. The ordered list is cut into chains of equal flop count.
proc stitch_scan_chains {chains} {
    set block [ord::get_db_block]
    set groups {}
    foreach inst [$block getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lassign [$inst getLocation] x y
            dict lappend groups [[[$inst findITerm CLK] getNet] getName] [list $inst $x $y]
        }
    }
    set row_pitch [ord::microns_to_dbu 5.4]
    set ordered_groups {}
    dict for {clock members} $groups {
        set sum_x 0
        set sum_y 0
        foreach member $members {
            incr sum_x [lindex $member 1]
            incr sum_y [lindex $member 2]
        }
        set count [llength $members]
        lappend ordered_groups [list $clock [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set ordered_groups [lsort -integer -index 1 [lsort -integer -index 2 $ordered_groups]]
    set flops {}
    foreach group $ordered_groups {
        set bands {}
        foreach member [dict get $groups [lindex $group 0]] {
            dict lappend bands [expr {[lindex $member 2] / $row_pitch}] $member
        }
        set direction -increasing
        foreach band [lsort -integer [dict keys $bands]] {
            lappend flops {*}[lsort $direction -integer -index 1 [dict get $bands $band]]
            set direction [expr {$direction eq "-increasing" ? "-decreasing" : "-increasing"}]
        }
    }
    puts "scan: [dict size $groups] clock groups"

    # Take each chain's ends from the west
    # The scan ports sit on the west edge and are timed in the functional mode against the 500 ps budget. The chains
    # that ended in the east channel missed it by up to 194 ps, and a chain that started there reached its first
    # flop through wire buffers across the die, which made that flop the latest port register. Each chain therefore
    # starts at the flop nearest its scan input and ends at the flop nearest its scan output, both taken from the
    # first sixteen flops per chain of the order, in the westernmost groups.
    set pool [lrange $flops 0 [expr {16 * $chains - 1}]]
    set flops [lrange $flops [expr {16 * $chains}] end]
    set heads {}
    set tails {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        lappend heads [take_nearest pool "scan_in\[$chain\]"]
        lappend tails [take_nearest pool "scan_out\[$chain\]"]
    }
    set flops [concat $pool $flops]

    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set order [concat [list [lindex $heads $chain]] [lrange $flops $first $last] [list [lindex $tails $chain]]]

        # Drive each SI from the previous QN
        set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
        foreach flop $order {
            set inst [lindex $flop 0]
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_net_[incr ::scan_nets]"]
                [$inst findITerm QN] connect $previous
            }
        }

        # Move the scan output off its tie cell
        # Synthesis may have named the shared tie-low net after a scan output, so that net is renamed, or the
        # written netlist would drive the port from two nets.
        set port [$block findBTerm "scan_out\[$chain\]"]
        set tie_net [$port getNet]
        $port disconnect
        if {$tie_net ne "NULL"} {
            if {[$tie_net getName] eq [$port getName]} {
                $tie_net rename "scan_tie_$chain"
            }
            if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
                odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
                odb::dbNet_destroy $tie_net
            }
        }
        set port_net [odb::dbNet_create $block [$port getName]]
        $port connect $port_net
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $port_net
        lassign [[lindex $order end 0] getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        puts "scan: chain $chain has [llength $order] flops"
    }
}
