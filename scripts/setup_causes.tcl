# Failing setup endpoints by cause
source $::env(FLOW_DIR)/libraries.tcl
set corner [expr {[info exists ::env(CAUSE_CORNER)] ? $::env(CAUSE_CORNER) : "SS"}]
set sdc [expr {[info exists ::env(CAUSE_SDC)] ? $::env(CAUSE_SDC) : $::env(FUNC_SDC)}]
set wire_floor [expr {[info exists ::env(CAUSE_WIRE_PS)] ? $::env(CAUSE_WIRE_PS) : 10.0}]
set shown [expr {[info exists ::env(CAUSE_SHOWN)] ? $::env(CAUSE_SHOWN) : 8}]
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

source $platform/liberty_suppressions.tcl
foreach lef [lef_files] {
    read_lef $lef
}
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_db $::env(CAUSE_DATABASE)
if {$::env(CAUSE_SPEF) eq ""} {
    error "causes: no SPEF given (CAUSE_SPEF)"
}
read_spef $::env(CAUSE_SPEF)
set ::clock_tree_built 1
read_sdc $sdc

# Times in ps
set ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc ps {value} {
    return [expr {$value * $::ps}]
}

# Input delay of a port, from the interface it belongs to in the SDC
proc input_delay {port_name} {
    if {[regexp {^mem_} $port_name]} {
        return 400.0
    }
    return 500.0
}

# Clock arrival at the clock pin of the register or macro that owns a data pin
proc clock_arrival {pin} {
    set cell [get_cells -of_objects $pin]
    set clocks [get_pins -quiet -of_objects $cell -filter "is_clock == 1"]
    if {[llength $clocks] == 0} {
        return ""
    }
    set latest ""
    foreach clock_pin $clocks {
        set arrival [get_property $clock_pin arrival_max_rise]
        if {$arrival eq "" || $arrival eq "INF"} {
            continue
        }
        if {$latest eq "" || $arrival > $latest} {
            set latest $arrival
        }
    }
    return $latest
}

# Read every failing endpoint's worst path
# The timer's own count of failing endpoints is the check that none was left out.
report_worst_slack -max
set failing [sta::endpoint_violation_count max]
set ends [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] < $failing} {
    error "causes: [llength $ends] failing paths read, where the timer counts $failing failing endpoints"
}

# Group each failing endpoint under the first cause that alone accounts for its miss
# A hold buffer (HB*) on the path adds at least the miss, or the capture clock arrives at least the miss earlier than
# the launch clock (late arrivals at both clock pins, and for an input port the port's reference, the mean arrival at
# the port registers), or the buffers and the net delays over CAUSE_WIRE_PS on each net add at least the miss.
# Otherwise the path's other cells take the time.
set causes {hold_buffer clock_skew wire logic}
foreach cause $causes {
    dict set count $cause 0
    dict set total $cause 0.0
    dict set worst $cause 0.0
    dict set examples $cause {}
}
set pairs [dict create]

# Read every path first
# A query of a pin's arrival can bring the timing up to date, and that frees the paths that find_timing_paths gave, so
# the paths are copied out before any such query.
set records {}
foreach path_end $ends {
    set point_list {}
    foreach point [get_property $path_end points] {
        lappend point_list [get_property $point pin] [ps [get_property $point arrival]]
    }
    lappend records [list [ps [get_property $path_end slack]] [get_property $path_end startpoint] \
        [get_property $path_end endpoint] $point_list]
}

foreach record $records {
    lassign $record slack start end point_list
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    if {[llength $point_list] < 4} {
        error "causes: the path to $end_name has [expr {[llength $point_list] / 2}] points"
    }

    # Split the path into cell and net delays
    set hold_delay 0.0
    set wire_excess 0.0
    set cell_delay 0.0
    set hold_cells {}
    set previous ""
    set previous_arrival 0.0
    foreach {pin arrival} $point_list {
        if {$previous ne ""} {
            set step [expr {$arrival - $previous_arrival}]
            set this_name [get_full_name $pin]
            set last_name [get_full_name $previous]
            set this_cell [string range $this_name 0 [expr {[string last / $this_name] - 1}]]
            if {$this_cell ne "" && $this_cell eq [string range $last_name 0 [expr {[string last / $last_name] - 1}]]} {
                set this_cell [get_cells -of_objects $pin]
                set cell_delay [expr {$cell_delay + $step}]
                set master [get_property [get_lib_cells -of_objects $this_cell] name]
                if {[string match HB* $master]} {
                    set hold_delay [expr {$hold_delay + $step}]
                    lappend hold_cells [get_full_name $this_cell]
                } elseif {[string match BUF* $master]} {
                    set wire_excess [expr {$wire_excess + $step}]
                }
            } elseif {$step > $wire_floor} {
                set wire_excess [expr {$wire_excess + $step - $wire_floor}]
            }
        }
        set previous $pin
        set previous_arrival $arrival
    }

    # Launch and capture clock arrivals
    set capture [clock_arrival $end]
    if {$capture eq ""} {
        set skew 0.0
        set launch_text "-"
    } else {
        set capture [ps $capture]
        if {[llength [get_ports -quiet $start_name]] == 1} {
            set launch [expr {[lindex $point_list 1] - [input_delay $start_name]}]
        } else {
            set launch [clock_arrival $start]
            set launch [expr {$launch eq "" ? $capture : [ps $launch]}]
        }
        set skew [expr {$launch - $capture}]
        set launch_text [format "%.0f/%.0f" $launch $capture]
    }

    set miss [expr {-$slack}]
    if {$hold_delay >= $miss} {
        set cause hold_buffer
    } elseif {$skew >= $miss} {
        set cause clock_skew
    } elseif {$wire_excess >= $miss} {
        set cause wire
    } else {
        set cause logic
    }
    dict incr count $cause
    dict set total $cause [expr {[dict get $total $cause] + $slack}]
    if {$slack < [dict get $worst $cause]} {
        dict set worst $cause $slack
    }
    if {[llength [dict get $examples $cause]] < $shown} {
        dict lappend examples $cause [format "%8.1f ps  hold %5.1f  skew %6.1f (%s)  wire %6.1f  %s -> %s%s" \
            $slack $hold_delay $skew $launch_text $wire_excess $start_name $end_name \
            [expr {[llength $hold_cells] > 0 ? "  via [join $hold_cells ,]" : ""}]]
    }
    set unit_start [expr {[string first / $start_name] < 0 ? "port" : [lindex [split $start_name /] 0]}]
    set pair "$unit_start -> [lindex [split $end_name /] 0]"
    dict incr pairs $pair
}

puts "causes: [llength $ends] endpoints miss setup at $corner ([file tail $sdc])"
foreach cause $causes {
    puts [format "causes: %-12s %5d endpoints, worst %8.1f ps, total %10.1f ps" $cause [dict get $count $cause] \
        [dict get $worst $cause] [dict get $total $cause]]
    foreach line [dict get $examples $cause] {
        puts "causes:   $line"
    }
}
foreach {pair number} [lsort -stride 2 -index 1 -integer -decreasing $pairs] {
    puts [format "causes: %5d  %s" $number $pair]
}
