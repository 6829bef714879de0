# Clock tree walk

# List the nets of the tree on port clk and every input pin on them
# The walk goes from the port through buffers, inverters and clock gates, and stops at macros and every other load.
# Nets come in the order they are reached, the root first.
proc clock_tree_walk {} {
    set port_term [[ord::get_db_block] findBTerm clk]
    if {$port_term eq "NULL" || [$port_term getNet] eq "NULL"} {
        error "no clock net on port clk"
    }
    set pending [list [get_nets [[$port_term getNet] getName]]]
    set seen {}
    set loads {}
    while {[llength $pending] > 0} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} {
            continue
        }
        dict set seen $name 1
        foreach pin [get_pins -quiet -of_objects $net] {
            if {[get_property $pin direction] ne "input"} {
                continue
            }
            lappend loads $pin
            set cell [get_cells -of_objects $pin]
            if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
                continue
            }
            if {![get_property $cell is_clock_gate] && ![get_property $cell is_buffer]
                    && ![get_property $cell is_inverter]} {
                continue
            }

            # Skip the open outputs of the tree's dummy loads
            foreach output [get_pins -quiet -of_objects $cell -filter "direction == output"] {
                set next [get_nets -quiet -of_objects $output]
                if {$next ne "" && $next ne "NULL"} {
                    lappend pending $next
                }
            }
        }
    }
    return [list [dict keys $seen] $loads]
}

# Sizes in the order a clock driver steps through them
set clock_ladders {
    {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L
        ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
    {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L
        BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
}

proc next_clock_size {master} {
    global clock_ladders
    foreach ladder $clock_ladders {
        set index [lsearch -exact $ladder $master]
        if {$index >= 0 && $index < [llength $ladder] - 1} {
            return [lindex $ladder [expr {$index + 1}]]
        }
    }
    return ""
}

# List each driver of the tree with the net that it drives
# Only buffers and clock gates have a ladder, so inverters are left out.
proc clock_drivers {loads} {
    set drivers {}
    foreach pin $loads {
        set cell [get_cells -of_objects $pin]
        if {![get_property $cell is_clock_gate] && ![get_property $cell is_buffer]} {
            continue
        }
        set next [get_nets -quiet -of_objects [get_pins -quiet -of_objects $cell -filter "direction == output"]]
        if {$next ne "" && $next ne "NULL"} {
            lappend drivers [list $cell $next]
        }
    }
    return $drivers
}

# Worst slew at the loads of a net, in ps
proc clock_load_slew {net} {
    set to_ps [expr {[sta::time_ui_sta 1.0] * 1e12}]
    set worst 0.0
    foreach pin [get_pins -quiet -of_objects $net] {
        if {[get_property $pin direction] eq "input"} {
            set worst [expr {max($worst, [get_property $pin slew_max] * $to_ps)}]
        }
    }
    return $worst
}
