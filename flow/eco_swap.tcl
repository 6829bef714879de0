# Kintampo-MEE threshold-voltage swaps on the routed ECO
set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl
load_stage eco.odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints

# Read the extraction at both corners over a placement estimate
# The estimate comes first so that the repair, which drops the parasitics of the nets that it touches, times them
# on their estimated wire and not on no wire at all.
proc read_routed {} {
    global corners out
    estimate_parasitics -placement
    foreach corner $corners {
        read_spef -corner $corner $out/eco_routed.spef
    }
}

# Time one mode
# The shift constraints read over the functional ones give exactly the shift mode, and the functional ones are read
# back for the other. The extraction is read again after each change of constraints, since a load that the SDC sets
# after the SPEF is timed wrongly until the SPEF is read again.
proc use_mode {mode} {
    if {$mode eq "shift"} {
        test_controls free
        read_sdc $::env(SHIFT_SDC)
    } else {
        read_constraints
    }
    read_routed
}

# Each cell's master and connections
proc cell_state {inst} {
    set connections {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL"} {
            lappend connections [[$term getMTerm] getName] [$net getName]
        }
    }
    return [list [[$inst getMaster] getName] $connections]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# Timing before the swaps
read_routed
puts "eco_swap: the routed ECO on its extraction"
report_worst_slack -max
report_tns
set hold_before [dict create func [sta::worst_slack -min]]
use_mode shift
dict set hold_before shift [sta::worst_slack -min]
puts [format "eco_swap: worst hold %.2f ps in func and %.2f ps in shift" [dict get $hold_before func] \
    [dict get $hold_before shift]]
use_mode func

# Swap in rounds
# The ECO judges its repair on placement estimates for the nets that it routes again, and its hold buffers come
# after its last setup round, so the routed ECO is timed here on its own extraction, as sign-off times it, and setup
# is repaired once more. Threshold-voltage swaps keep every cell's outline, pins and routes, so nothing is routed
# again and the extraction stays that of the final wires.
# The repair times each net of a cell that it swaps on its placement estimate, which is shorter than the routed wire,
# so it stops before the routed timing is met. On the global routes of the twentieth pass one run of the repair read
# +0.2 ps on its own estimate where the routes then gave -116.1 ps. Each round therefore reads the extraction again
# and starts from the routed slack, and the rounds go on while they gain at least 1 ps of worst or 3% of total slack.
set worst [sta::worst_slack -max]
set total [sta::total_negative_slack -max]
for {set round 1} {$round <= $::env(ECO_SWAP_ROUNDS)} {incr round} {
    repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -sequence vt_swap -max_passes $::env(ECO_PASSES) \
        -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
    read_routed
    set new_worst [sta::worst_slack -max]
    set new_total [sta::total_negative_slack -max]
    puts [format "eco_swap: setup round %d on the extraction, worst %.2f ps, total %.1f ps" $round $new_worst $new_total]
    set gained [expr {$new_worst - $worst >= 1.0 || ($total < 0 && $new_total - $total >= -0.03 * $total)}]
    set worst $new_worst
    set total $new_total
    if {$worst >= 0 || !$gained} {
        break
    }
}

# Keep hold where it was
# A faster cell also shortens the short paths through it. Every path that ends under the worst hold slack that the
# mode had before the swaps, or under HOLD_MARGIN where that is lower, takes back the swaps on its cells, and the
# check is made again until no path does.
proc swapped_cells {} {
    global block before
    set cells [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
            dict set cells $name $inst
        }
    }
    return $cells
}

set restored 0
foreach mode {func shift} {
    if {$mode ne "func"} {
        use_mode $mode
    }
    set floor [expr {min([dict get $hold_before $mode], $::env(HOLD_MARGIN))}]
    for {set pass 1} {1} {incr pass} {
        set swapped [swapped_cells]
        set back {}
        foreach path_end [find_timing_paths -path_delay min -slack_max $floor -group_path_count 100000 -endpoint_path_count 1] {
            foreach point [get_property $path_end points] {
                set cell [get_cells -quiet -of_objects [get_property $point pin]]
                if {$cell ne "" && [dict exists $swapped [get_full_name $cell]]} {
                    lappend back [get_full_name $cell]
                }
            }
        }
        set back [lsort -unique $back]
        if {[llength $back] == 0} {
            break
        }
        if {$pass > 5} {
            error "eco_swap: $mode hold is still under [format %.2f $floor] ps after $pass passes of taking swaps back"
        }
        foreach name $back {
            [dict get $swapped $name] swapMaster [[ord::get_db] findMaster [lindex [dict get $before $name] 0]]
        }
        incr restored [llength $back]
        read_routed
        puts "eco_swap: $mode pass $pass took back [llength $back] swaps on paths under [format %.2f $floor] ps of hold"
    }
}
set hold_shift [sta::worst_slack -min]
use_mode func

# Check that only threshold voltages changed
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        error "eco_swap: $name was added"
    }
    lassign [dict get $before $name] was connections
    lassign [cell_state $inst] now now_connections
    regsub {_ASAP7_75t_(L|SL|R)$} $was {} was_base
    regsub {_ASAP7_75t_(L|SL|R)$} $now {} now_base
    if {$was_base ne $now_base || $connections ne $now_connections} {
        error "eco_swap: $name changed from $was to $now or was connected anew"
    }
}
if {[llength [$block getInsts]] != [dict size $before]} {
    error "eco_swap: [expr {[dict size $before] - [llength [$block getInsts]]}] cells were removed"
}

puts "eco_swap: [dict size [swapped_cells]] cells swapped to another threshold voltage, $restored swaps taken back for hold"
puts "eco_swap: after the swaps, on the extraction"
report_worst_slack -max
report_tns
puts [format "eco_swap: worst hold %.2f ps in func and %.2f ps in shift" [sta::worst_slack -min] $hold_shift]
report_unit_paths 2000
write_db $out/eco_swap.odb
