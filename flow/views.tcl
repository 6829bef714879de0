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

# Write a copy of the functional constraints without driving cells
# write_timing_model adds the clock port's driving cell (about 25 ps) into every arc, so a top would read hold from
# the block better than flat timing does. The set_driving_cell lines are dropped from a run-time copy to avoid it.
set source [open $::env(FUNC_SDC)]
set lines [lsearch -all -inline -not -regexp [split [read $source] "\n"] {^\s*set_driving_cell\s}]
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
write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib

# Write the abstract once, in the slow corner's session
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
