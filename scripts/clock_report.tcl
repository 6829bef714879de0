# Clock tree measurement of one corner and mode
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set corner $::env(CLOCK_CORNER)
set_thread_count 1

# Read the views of the corner and the final database
source $platform/liberty_suppressions.tcl
foreach lef [lef_files] {
    read_lef $lef
}
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)

# Read the extracted parasitics, or estimate them from placement before routing
# The estimate models clock wires on M5, as the flow does when it builds the tree.
if {$::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics extracted
} else {
    source $platform/setRC.tcl
    set_routing_layers -signal M2-M7 -clock M4-M7
    set_wire_rc -clock -layer M5
    set parasitics estimated
}

# Read the mode's constraints with the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
if {$parasitics eq "estimated"} {
    estimate_parasitics -placement
}
puts "clock: $parasitics parasitics"
set clock [get_clocks clk]
if {$clock eq "" || ![get_property $clock is_propagated]} {
    error "clock clk is missing or not propagated"
}

# Convert the tool's time unit to ps
set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
proc ps {pin property} {
    global to_ps
    set value [get_property $pin $property]
    if {![string is double -strict $value]} {
        error "[get_full_name $pin] has no number for $property: '$value'"
    }
    return [expr {$value * $to_ps}]
}

# Trace the tree and sort its pins by class
# Every pin met on the way is kept, so that slew is read at drivers and loads alike.
lassign [clock_tree_walk] nets loads
puts "clock: root net [lindex $nets 0]"
set registers {}
set macros {}
set tree_pins {}
set gate_pins {}
set others {}
foreach pin $loads {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
        lappend macros $pin
        continue
    }
    if {[get_property $cell is_clock_gate]} {
        set group gate_pins
    } elseif {[get_property $pin is_register_clock]} {
        lappend registers $pin
        continue
    } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        set group tree_pins
    } else {
        lappend others $pin
        continue
    }
    lappend $group $pin
    foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        lappend $group $output
    }
}
puts "clock: [llength $nets] nets, [llength $registers] register pins, [llength $macros] macro pins,\
    [llength $tree_pins] buffer pins, [llength $gate_pins] clock-gate pins, [llength $others] other loads"
foreach pin [lrange $others 0 9] {
    puts "clock: other load [get_full_name $pin]"
}
if {[llength $registers] == 0 || [llength $macros] == 0} {
    error "no register or macro clock pins found from clk"
}

# Report insertion delay and skew of a group of sinks
# Insertion is the late arrival of the rising edge at each clock pin, with the mode's derates.
proc report_sinks {group pins} {
    set values {}
    foreach pin $pins {
        lappend values [ps $pin arrival_max_rise]
    }
    if {[llength $values] == 0} {
        error "no clock pins in $group"
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts [format "result: %s count=%d min=%.2f mean=%.2f max=%.2f skew=%.2f" $group [llength $values] $low $mean $high \
        [expr {$high - $low}]]
}
report_sinks registers $registers
report_sinks macros $macros
report_sinks all [concat $registers $macros]

# Report the registers at ports against the mean register arrival
# Each register's arrival is taken midway between its early and late latency, as the port budgets count it. A port
# register launches to an output port or captures from an input port, directly or through logic. The clock and the
# test controls, which reach every flop, are left out.
proc midway {pin} {
    return [expr {([ps $pin arrival_min_rise] + [ps $pin arrival_max_rise]) / 2}]
}
set sum 0.0
foreach pin $registers {
    set sum [expr {$sum + [midway $pin]}]
}
set mean [expr {$sum / [llength $registers]}]
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni {clk scan_en scan_mode}} {
        lappend data_inputs $port
    }
}
# Timing paths give the registers at ports, one path to each endpoint. Names are kept before any other query,
# which would free the paths.
set port_cells {}
set paths [find_timing_paths -from $data_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1]
foreach name [lmap path $paths {get_full_name [get_property $path endpoint]}] {
    dict set port_cells [file dirname $name] 1
}
set paths [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1]
foreach name [lmap path $paths {get_full_name [get_property $path startpoint]}] {
    dict set port_cells [file dirname $name] 1
}
set port_registers {}
foreach pin $registers {
    if {[dict exists $port_cells [file dirname [get_full_name $pin]]]} {
        lappend port_registers $pin
    }
}
if {[llength $port_registers] == 0} {
    error "no port registers found"
}
set worst 0.0
set where none
foreach pin $port_registers {
    set offset [expr {[midway $pin] - $mean}]
    if {abs($offset) > abs($worst)} {
        set worst $offset
        set where [get_full_name $pin]
    }
}
puts [format "result: port_registers count=%d mean=%.2f worst=%.2f pin=%s" [llength $port_registers] $mean $worst $where]

# Report the worst slew of each class of tree pins
proc report_slew {group pins} {
    set worst -1.0
    set where none
    foreach pin $pins {
        set value [ps $pin slew_max]
        if {$value > $worst} {
            set worst $value
            set where [get_full_name $pin]
        }
    }
    puts [format "result: slew_%s count=%d worst=%.2f pin=%s" $group [llength $pins] $worst $where]
}
report_slew buffers $tree_pins
report_slew gates $gate_pins
report_slew sinks [concat $registers $macros]
