# Kintampo-MEE hand-off views
source $::env(FLOW_DIR)/libraries.tcl
set design $::env(DESIGN)
set out $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(THREADS)

# Read the views of one corner
# Each corner gets a session of its own. With several corners loaded, the fast model takes the slow corner's
# clock-to-output, which would hide hold misses at the top.
source $platform/liberty_suppressions.tcl
foreach lef [lef_files] {
    read_lef $lef
}
foreach lib [liberty_files $corner] {
    read_liberty $lib
}
read_db $out/final.odb

# Extract the parasitics
# VIEW_PARASITICS=placement gives early views of a placed database from estimated wires instead.
set spef $views/${design}_$corner.spef
file delete $spef
if {[info exists ::env(VIEW_PARASITICS)] && $::env(VIEW_PARASITICS) eq "placement"} {
    puts "views: estimating parasitics from placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef
} else {
    puts "views: extracting parasitics at $corner"
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
}
read_spef $spef

# Strip the constraints for the model
# write_timing_model adds the clock port's driving cell (about 25 ps) into every arc, so a top would read hold from
# the block better than flat timing does. The set_driving_cell lines are dropped from a run-time copy to avoid it.
# The case analysis on scan_en and scan_mode is dropped too, because with them held the model has no arc for the
# scan ports. The chip holds them low by case analysis of its own in its functional mode.
set source [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*(set_driving_cell|set_case_analysis)\s}]
close $source
set view_sdc $out/views_$corner.sdc
set copy [open $view_sdc w]
puts $copy [join $lines "\n"]
close $copy

# Read the constraints with the built tree
set ::clock_tree_built 1
read_sdc $view_sdc

# Write the timing model
puts "views: writing the $corner timing model"
set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# Read the model back for two corrections
set source [open $model]
set text [read $source]
close $source

# Give the model the area of the outline
# The writer puts in the standard-cell and macro area (about 28,900 um2), which would make the chip's area reports
# count the block at two thirds of its footprint.
set block [ord::get_db_block]
set die [$block getDieArea]
set area [format "%.4f" [expr {double([$die dx]) * [$die dy] / [$block getDbUnitsPerMicron] ** 2}]]
if {![regsub {\n(\s*)area : [0-9.]+ *;?\n} $text "\n\\1area : $area ;\n" text]} {
    error "views: no area in $model"
}

# Declare the supplies as power and ground pins
# The writer lists VDD and VSS as signal inputs without arcs, which a chip tool would try to time and connect.
regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage
if {![regsub {\n(\s*nom_voltage\s*:[^\n]*\n)} $text "\n\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" text]} {
    error "views: no nominal voltage in $model"
}
foreach {supply type} {VDD primary_power VSS primary_ground} {
    set pattern "\n(\\s*)pin\\(\"$supply\"\\) \\{\n\\s*direction : input;\n\\s*capacitance : \[0-9.\]+;\n\\s*\\}\n"
    set replacement "\n\\1pg_pin(\"$supply\") {\n\\1  voltage_name : $supply;\n\\1  pg_type : $type;\n\\1}\n"
    if {![regsub $pattern $text $replacement text]} {
        error "views: no pin $supply in $model"
    }
}

# Write the corrected model
set copy [open $model w]
puts -nonewline $copy $text
close $copy
