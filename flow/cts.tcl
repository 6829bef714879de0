# Kintampo-MEE clock tree
set corners {SS FF}
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/paths.tcl
load_stage place.odb
set block [ord::get_db_block]

# Take the macro clock pins off the clock net
# The tree builder gives macros a tree of their own, clocked well before the registers, so their clock pins are
# left out here and hung on the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set pin [$inst findITerm clk]
        if {[[$pin getNet] getName] ne "clk"} {
            error "cts: [$inst getName] is clocked by [[$pin getNet] getName], not by the root clock"
        }
        $pin disconnect
        lappend macro_pins $pin
    }
}
puts "cts: [llength $macro_pins] macro clock pins held back"

# Model the clock wires on M5
# The platform's estimate is about 51 ohm/um, while the tree is routed on M5 to M7 with about 19.
set_wire_rc -clock -layer M5

# Build the tree
# LVT buffers only, so that the tree and the registers share one threshold and skew across corners stays small.
# The registers behind one clock gate can lie 130 um apart, because each field sits near the logic that reads it,
# so leaf clusters are held to 24 um and tree wires are buffered every 40 um to keep the clock slew near 60 ps.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable -sink_clustering_size 16 -sink_clustering_max_diameter 24 \
    -distance_between_buffers 40 -repair_clock_nets

# Hang each macro on the nearest leaf of the register tree
# A leaf qualifies when it drives registers and its path up to the clock port passes no clock gate, so a macro shares
# the insertion delay of the ungated registers.
proc ungated_leaf {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[$net getName] eq "clk"} {
            return 1
        }
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            return 0
        }
        set inst $driver
    }
}
set leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf* [$inst getName]]} {
        continue
    }
    set drives_registers 0
    foreach load [[[$inst findITerm Y] getNet] getITerms] {
        if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
            set drives_registers 1
        }
    }
    if {$drives_registers && [ungated_leaf $inst]} {
        lappend leaves $inst
    }
}
puts "cts: [llength $leaves] ungated leaf buffers"
if {[llength $leaves] == 0} {
    error "cts: no leaf buffer of the register tree found"
}
foreach pin $macro_pins {
    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        lassign [$leaf getLocation] leaf_x leaf_y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set net [[$best findITerm Y] getNet]
    $pin connect $net
    puts [format "cts: %s clocked from %s, %.1f um away" [[$pin getInst] getName] [$best getName] [ord::dbu_to_microns $best_distance]]
}

# Re-read the constraints with the tree in place
# The port budgets then count from the mean clock arrival at the registers.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew

# Repair setup, then hold at both corners
# The kit's hold buffers are freed for this step only, since they take far less area than chains of BUFx2.
puts "cts: timing repair"
test_controls free
repair_design
test_controls held
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -max_buffer_percent 30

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
