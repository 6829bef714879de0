# Kintampo-MEE abstract and netlists
source $::env(FLOW_DIR)/libraries.tcl
set design $::env(DESIGN)
set out $::env(FLOW_BUILD)
set views $::env(VIEWS_BUILD)

# Read the final database
foreach lef [lef_files] {
    read_lef $lef
}
read_db $out/final.odb

# Write the abstract
puts "views: writing the abstract"
set lef $views/$design.lef
write_abstract_lef -bloat_occupied_layers $lef.raw

# Redraw the obstructions over the whole outline
# The writer blocks only the extent of the layout, which stops 2 um short of the east edge, and adds the implant
# layers. The chip router must see every routing layer of the block closed from edge to edge.
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set outline [format "%.3f %.3f %.3f %.3f" [expr {[$die xMin] / $micron}] [expr {[$die yMin] / $micron}] \
    [expr {[$die xMax] / $micron}] [expr {[$die yMax] / $micron}]]
set source [open $lef.raw]
set raw [split [read $source] "\n"]
close $source
set start [lsearch -exact $raw "  OBS"]
set end [lsearch -exact -start $start $raw "  END"]
if {$start < 0 || $end < 0} {
    error "views: no obstruction section in $lef.raw"
}
set obstructions [list "  OBS"]
foreach layer {M1 M2 M3 M4 M5 M6 M7} {
    lappend obstructions "    LAYER $layer ;" "     RECT  $outline ;"
}
set copy [open $lef w]
puts -nonewline $copy [join [lreplace $raw $start $end {*}$obstructions "  END"] "\n"]
close $copy
file delete $lef.raw

# List the physical-only masters
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL"} {
                incr signals
            }
        }
        if {!$signals && ![$master isBlock]} {
            lappend physical_only [$master getName]
        }
    }
}

# Write the netlists
puts "views: writing the netlists without [llength $physical_only] physical-only masters, and with them"
write_verilog -remove_cells $physical_only $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v
