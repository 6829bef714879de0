# Kintampo-MEE clock driver sizes for the ECO
source $::env(FLOW_DIR)/libraries.tcl
source $::env(FLOW_DIR)/clock_tree.tcl
set out $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Read the typical views and the routed database
# The clock-pin slew limit is set at TT, so the drivers are sized in a session that has only that corner loaded.
source $platform/liberty_suppressions.tcl
foreach lef [lef_files] {
    read_lef $lef
}
foreach lib [liberty_files TT] {
    read_liberty $lib
}
read_db $out/route.odb
read_spef $out/eco.spef
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC)
set db [ord::get_db]

# Find the buffers of the tree and the net of each
# Clock gates are left at their size. In the ninth pass 11 of the 17 pending-table gates that were sized up here came
# out of the ECO's detailed route with longer output wires, and the worst load slew of one rose from 54 to 173 ps at
# TT (runs/tenth-pass.rst). The tree step sizes the gates instead. Inverters have no ladder.
# Trunk and spine buffers are left at their size as well. In the thirteenth pass a spine tap at 70.4 ps was sized up
# here and routed again, and its gates then read 102.0 ps (runs/thirteenth-pass.rst). The tree step sizes and
# splits them on the placement estimate.
lassign [clock_tree_walk] nets loads
set drivers {}
foreach driver [clock_drivers $loads] {
    set cell [lindex $driver 0]
    if {[get_property $cell is_buffer] && ![string match {clock_spine*} [get_full_name $cell]] &&
        ![string match {clock_trunk*} [get_full_name $cell]]} {
        lappend drivers $driver
    }
}
puts "eco: [llength $drivers] clock buffers"

# Step up each driver whose loads are over the target
# The target keeps 10% under the 60 ps limit, because the ECO's routing moves the wires of every resized driver.
set target [expr {0.9 * $::env(CLOCK_SLEW_LIMIT)}]
set sizes [dict create]
for {set round 1} {$round <= 4} {incr round} {
    set over 0
    set stepped 0
    set worst 0.0
    foreach driver $drivers {
        lassign $driver cell net
        set slew [clock_load_slew $net]
        set worst [expr {max($worst, $slew)}]
        if {$slew <= $target} {
            continue
        }
        incr over
        set inst [sta::sta_to_db_inst $cell]
        set size [next_clock_size [[$inst getMaster] getName]]
        if {$size ne ""} {
            $inst swapMaster [$db findMaster $size]
            dict set sizes [$inst getName] $size
            incr stepped
        }
    }
    puts [format "eco: clock sizing round %d, worst load slew %.1f ps, %d drivers over %.1f ps, %d stepped up" \
        $round $worst $over $target $stepped]
    if {$stepped == 0} {
        break
    }
}

# Write the new sizes
set file [open $out/eco_clock.txt w]
dict for {name size} $sizes {
    puts $file [list $name $size]
}
close $file
puts "eco: [dict size $sizes] clock drivers to resize"
