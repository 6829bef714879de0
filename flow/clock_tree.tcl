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
