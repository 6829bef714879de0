# Kintampo-MEE floorplan
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl

# Read the netlist
read_verilog $out/synth.v
link_design $design
read_constraints
set block [ord::get_db_block]

# Swap in scan flops
swap_scan_flops

# Measure standard cells and macros
proc area_um2 {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [area_um2 $master]}]
    } else {
        set cell_area [expr {$cell_area + [area_um2 $master]}]
    }
}
puts [format "floorplan: standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Take the frozen outline
# The die was sized at RTL freeze for 48% standard-cell utilization of the frozen netlist at 3:2, and it stays
# fixed, so later netlists are placed in the same outline. Utilization is standard-cell area over the core less the
# macro footprints.
set margin $::env(CORE_MARGIN)
set row_height 0.27
set site_width 0.054
set die_width $::env(DIE_WIDTH)
set die_height $::env(DIE_HEIGHT)
set core_width [expr {$die_width - 2 * $margin}]
set core_height [expr {$die_height - 2 * $margin}]
set core_area [expr {$core_width * $core_height}]
puts [format "floorplan: standard-cell utilization %.1f%%" [expr {100.0 * $cell_area / ($core_area - $macro_area)}]]
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height $core_width $core_height]

# Find each macro by master and unit
proc find_macro {master unit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "*$unit\[./\]*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "floorplan: expected one $master in $unit, found [llength $found]"
    }
    return [lindex $found 0]
}

# Define the stacks west to east
# Each stack is a back-to-back pair of round-key macros, the west one in R0 and the east one in MY so that both
# pin edges face outward, with a shorter macro on top whose pins face the channel that uses it.
set stacks {
    {u_key_white u_key_stage0 {fakeram7_64x256 u_line_lo MY}}
    {u_key_stage4 u_key_stage1 {fakeram7_64x256 u_line_hi R0}}
    {u_key_stage3 u_key_stage2 {fakeram_256x64 u_hash_key MY}}
}
set key_width 16.72
set key_height 84.0

# Leave the stack gap above the key pair
# STACK_GAP is 0.48 um, ten M4 tracks. Abutted, the first data pin at the top macro's lower corner sat 0 um from the
# key macro's top edge and left one M4 spacing marker in every stack after 64 router passes (runs/closure-eco.rst).
set stack_gap $::env(STACK_GAP)
set stack_width [expr {2 * $key_width}]
set halo_x $::env(MACRO_HALO_X)
set halo_y $::env(MACRO_HALO_Y)
set stack_height 0.0
foreach stack $stacks {
    lassign [lindex $stack 2] master unit
    set top [find_macro $master $unit]
    set height [expr {$key_height + $stack_gap + [ord::dbu_to_microns [[$top getMaster] getHeight]]}]
    set stack_height [expr {max($stack_height, $height)}]
}

# Stop if the stacks do not fit
set free_width [expr {$core_width - 3 * ($stack_width + 2 * $halo_x)}]
set min_channel $::env(MIN_CHANNEL_WIDTH)
if {$stack_height + 2 * $halo_y > $core_height || $free_width < 4 * $min_channel} {
    error [format "floorplan: the macro stacks (%.1f um tall) do not fit a core of %.1f x %.1f um" \
        $stack_height $core_width $core_height]
}

# Share the free width by the cell area of each channel
# Cells of no listed unit (ports, glue) are shared evenly, since they sit at the channel ends.
set channel_units {
    west {u_scheduler u_config u_pending}
    second {u_ring/u_stage0 u_ring/u_stage4 u_active u_line_buffer u_tag_check u_hash_feed}
    third {u_ring/u_stage1 u_ring/u_stage3}
    east {u_ring/u_stage2 u_hash}
}
set shared 0.0
dict for {channel patterns} $channel_units {
    dict set channel_area $channel 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set owner ""
    dict for {channel patterns} $channel_units {
        foreach pattern $patterns {
            if {[string match "$pattern\[./\]*" [$inst getName]]} {
                set owner $channel
            }
        }
    }
    if {$owner eq ""} {
        set shared [expr {$shared + [area_um2 $master]}]
    } else {
        dict set channel_area $owner [expr {[dict get $channel_area $owner] + [area_um2 $master]}]
    }
}
set spare [expr {$free_width - 4 * $min_channel}]
dict for {channel area} $channel_area {
    set width [expr {$min_channel + $spare * ($area + $shared / 4.0) / $cell_area}]
    dict set channel_width $channel $width
    puts [format "floorplan: %-6s channel %.0f um2 of cells, %.1f um wide" $channel $area $width]
}

# Create the die, rows and tracks
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Place the stacks
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# Center the stacks on a 2.16 um grid
# The grid puts every macro pin on an M4 track and the key pairs' lower edges on row boundaries.
set stack_y [snap [expr {$margin + ($core_height - $stack_height) / 2.0}] 2.16]
set x [expr {$margin + [dict get $channel_width west]}]
foreach stack $stacks next_channel {second third east} {
    lassign $stack west_unit east_unit top
    lassign $top top_master top_unit top_orient
    set stack_x [snap [expr {$x + $halo_x}] $site_width]
    set west [find_macro fakeram_256x128 $west_unit]
    set east [find_macro fakeram_256x128 $east_unit]
    set upper [find_macro $top_master $top_unit]
    place_macro -macro_name [$west getName] -location [list $stack_x $stack_y] -orientation R0 -exact
    place_macro -macro_name [$east getName] -location [list [expr {$stack_x + $key_width}] $stack_y] -orientation MY -exact

    # Align the top macro to the side its pins face
    set upper_width [ord::dbu_to_microns [[$upper getMaster] getWidth]]
    if {$top_orient eq "MY"} {
        set upper_x [expr {$stack_x + $stack_width - $upper_width}]
    } else {
        set upper_x $stack_x
    }
    place_macro -macro_name [$upper getName] -location [list $upper_x [expr {$stack_y + $key_height + $stack_gap}]] -orientation $top_orient -exact
    foreach inst [list $west $east $upper] {
        $inst setPlacementStatus FIRM
        puts [format "floorplan: %-40s %s at %.3f %.3f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [[$inst getBBox] xMin]] [ord::dbu_to_microns [[$inst getBBox] yMin]]]
    }
    set x [expr {$stack_x + $stack_width + $halo_x + [dict get $channel_width $next_channel]}]
}

# Cut rows around the macros and insert taps
# Rows shorter than 14 um beside a macro would be out of reach of a tap, so they are removed.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
set ::env(TAP_CELL_NAME) TAPCELL_ASAP7_75t_L
set ::env(MACRO_ROWS_HALO_X) $halo_x
set ::env(MACRO_ROWS_HALO_Y) $halo_y
source $platform/openRoad/tapcell.tcl

# List the bits of the named ports in index order
proc port_bits {names} {
    set block [ord::get_db_block]
    set terms {}
    foreach name $names {
        set bits {}
        foreach term [$block getBTerms] {
            if {[regexp "^[string map {\[ \\\[ \] \\\]} $name](\\\[(\[0-9\]+)\\\])?\$" [$term getName] -> - index]} {
                lappend bits [list [expr {$index eq "" ? 0 : $index}] [$term getName]]
            }
        }
        if {![llength $bits]} {
            error "floorplan: no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend terms [lindex $bit 1]
        }
    }
    return $terms
}

# Place a run of pins along an edge
proc place_run {edge terms start pitch} {
    global die_width die_height
    set corner $::env(PIN_CORNER_SPACE)
    set track 0.048
    set offset 0.012
    if {$edge in {north south}} {
        set layer M5
        set length $die_width
        set size {0.024 0.192}
    } else {
        set layer M4
        set length $die_height
        set size {0.192 0.024}
    }
    set last [expr {$start + ([llength $terms] - 1) * $pitch}]
    if {$start < $corner || $last > $length - $corner} {
        error [format "floorplan: %d pins from %.1f to %.1f um do not fit the %s edge" [llength $terms] $start $last $edge]
    }
    set index 0
    foreach term $terms {
        set along [expr {$offset + round(($start + $index * $pitch - $offset) / $track) * $track}]
        switch $edge {
            north { set location [list $along [expr {$die_height - 0.096}]] }
            south { set location [list $along 0.096] }
            west { set location [list 0.096 $along] }
        }
        place_pin -pin_name $term -layer $layer -location $location -pin_size $size
        incr index
    }
    puts [format "floorplan: %d pins on the %s edge from %.1f to %.1f um" [llength $terms] $edge $start $last]
}

# Merge two bit lists, one bit of each in turn
proc interleave {first second} {
    set merged {}
    foreach a $first b $second {
        lappend merged {*}$a {*}$b
    }
    return $merged
}

# Place the pins by data flow
# Both line buffers face the second channel, which also holds the ring exit, the collector and the hash feed, so
# every 512-bit bus of both links is centered on that channel. The request and response bits of each link alternate
# there, low bits to the west beside u_line_lo and high bits to the east beside u_line_hi. The control pins of both
# directions sit west of the data pins at a wider pitch, nearer the pending-line table that reads and drives them.
# Each chain's scan ports sit side by side on the west edge, with clock and reset between the halves.
set data_pitch $::env(DATA_PIN_PITCH)
set control_pitch $::env(CONTROL_PIN_PITCH)
set second_west [ord::dbu_to_microns [[[find_macro fakeram_256x128 u_key_stage0] getBBox] xMax]]
set second_east [ord::dbu_to_microns [[[find_macro fakeram_256x128 u_key_stage4] getBBox] xMin]]
set data_center [expr {($second_west + $second_east) / 2.0}]
foreach {edge request_control request_data response_control response_data} {
    north {mesh_req_valid mesh_req_ready mesh_req_op mesh_req_id mesh_req_addr mesh_req_key} {mesh_req_data}
          {mesh_rsp_valid mesh_rsp_ready mesh_rsp_op mesh_rsp_id mesh_rsp_poison} {mesh_rsp_data}
    south {mem_req_valid mem_req_ready mem_req_write mem_req_id mem_req_addr mem_req_key} {mem_req_data mem_req_tag}
          {mem_rsp_valid mem_rsp_ready mem_rsp_id} {mem_rsp_data mem_rsp_tag}
} {
    set data [interleave [port_bits $request_data] [port_bits $response_data]]
    set data_start [expr {$data_center - ([llength $data] - 1) * $data_pitch / 2.0}]
    set control [port_bits [concat $request_control $response_control]]
    place_run $edge $control [expr {$data_start - [llength $control] * $control_pitch}] $control_pitch
    place_run $edge $data $data_start $data_pitch
}
set west_pins {}
for {set chain 0} {$chain < 16} {incr chain} {
    if {$chain == 8} {
        lappend west_pins scan_en scan_mode rst_n clk
    }
    lappend west_pins "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set west_pins [port_bits $west_pins]
set west_pitch [expr {($die_height - 2 * $::env(PIN_CORNER_SPACE)) / [llength $west_pins]}]
place_run west $west_pins [expr {$::env(PIN_CORNER_SPACE) + $west_pitch / 2.0}] $west_pitch

# Keep global placement out of the pinches
# A strip between a stack end and the core edge that is narrower than the pinch limit carries every route from the
# pins over the stack into the channels. A soft blockage keeps global placement out of it, and only legalization
# may spill cells into it.
set core_top [expr {$margin + $core_height}]
set pinches 0
foreach stack $stacks {
    set west [find_macro fakeram_256x128 [lindex $stack 0]]
    set upper_macro [find_macro {*}[lrange [lindex $stack 2] 0 1]]
    set lower [ord::dbu_to_microns [[$west getBBox] yMin]]
    set upper [ord::dbu_to_microns [[$upper_macro getBBox] yMax]]
    set left [expr {[ord::dbu_to_microns [[$west getBBox] xMin]] - $halo_x}]
    set right [expr {$left + $stack_width + 2 * $halo_x}]
    foreach {bottom top} [list $margin $lower $upper $core_top] {
        if {$top - $bottom < $::env(PINCH_LIMIT)} {
            create_blockage -region [list $left $bottom $right $top] -soft
            incr pinches
        }
    }
}
puts "floorplan: $pinches strips under $::env(PINCH_LIMIT) um at the stack ends get soft blockages"

# Keep global placement out of the corner beside a narrow upper macro
# The hash-key macro covers only the east half of its key pair, with its pins facing east, so the corner over the
# west key macro lies on the far side of those pins. Global placement filled it with about 1,500 cells of the
# multiplier, whose products then took the macro's read data round the macro (-150 ps at SS on global routes).
foreach stack $stacks {
    set west [find_macro fakeram_256x128 [lindex $stack 0]]
    set upper_macro [find_macro {*}[lrange [lindex $stack 2] 0 1]]
    set pair [$west getBBox]
    set box [$upper_macro getBBox]
    set gap_left [ord::dbu_to_microns [$pair xMin]]
    set gap_right [ord::dbu_to_microns [$box xMin]]
    if {[$upper_macro getOrient] ne "MY"} {
        set gap_left [ord::dbu_to_microns [$box xMax]]
        set gap_right [expr {[ord::dbu_to_microns [$pair xMin]] + $stack_width}]
    }
    if {$gap_right - $gap_left > 2 * $halo_x} {
        create_blockage -region [list $gap_left [ord::dbu_to_microns [$box yMin]] $gap_right \
            [ord::dbu_to_microns [$box yMax]]] -soft
        puts [format "floorplan: corner beside %s from %.1f to %.1f um gets a soft blockage" \
            [$upper_macro getName] $gap_left $gap_right]
    }
}

# Thin the cells in front of the line-buffer pin faces
# Each line buffer has its 256 read and 256 write pins on every M4 track of two 12.3 um spans, so their routes need
# the vertical layers right at the face to fan out. The first global routes overflowed most in that column, and a
# partial blockage there keeps global placement at a low density.
foreach unit {u_line_lo u_line_hi} {
    set macro [find_macro fakeram7_64x256 $unit]
    set box [$macro getBBox]
    set bottom [ord::dbu_to_microns [$box yMin]]
    set top [ord::dbu_to_microns [$box yMax]]
    # Start clear of the row-end caps
    # check_placement does not accept an end cap inside a blockage.
    set end_cap 0.54
    if {[$macro getOrient] eq "MY"} {
        set left [expr {[ord::dbu_to_microns [$box xMax]] + $halo_x + $end_cap}]
        set right [expr {$left + $::env(FACE_WIDTH)}]
    } else {
        set right [expr {[ord::dbu_to_microns [$box xMin]] - $halo_x - $end_cap}]
        set left [expr {$right - $::env(FACE_WIDTH)}]
    }
    create_blockage -region [list $left $bottom $right $top] -max_density $::env(FACE_DENSITY)
    puts [format "floorplan: %s pin face thinned to %s%% from %.1f to %.1f um" $unit $::env(FACE_DENSITY) $left $right]
}

# Fence each round stage
# Left free, the placer put stages up to two channels away from their key macros, so the key buses and the stage
# links crossed the macro stacks, where only M6 runs east-west. Each fence is a column from the pin face to the
# middle of the channel, as tall as the stage's cells need at the fence density and centered on its key macro. The
# fences hold only during global placement (remove_fences).
set fence_density [expr {$::env(FENCE_DENSITY) / 100.0}]
set core_left $margin
set core_right [expr {$margin + $core_width}]
foreach stage {0 1 2 3 4} {
    set key [find_macro fakeram_256x128 "u_key_stage$stage"]
    set box [$key getBBox]
    set key_left [ord::dbu_to_microns [$box xMin]]
    set key_right [ord::dbu_to_microns [$box xMax]]
    set key_middle [expr {([ord::dbu_to_microns [$box yMin]] + [ord::dbu_to_microns [$box yMax]]) / 2.0}]

    # Find the channel on the pin side
    if {[$key getOrient] eq "MY"} {
        set face [expr {$key_right + $halo_x}]
        set far $core_right
        foreach inst [$block getInsts] {
            set other [ord::dbu_to_microns [[$inst getBBox] xMin]]
            if {[[$inst getMaster] isBlock] && $other > $key_right} {
                set far [expr {min($far, $other - $halo_x)}]
            }
        }
        set column [list $face [expr {($face + $far) / 2.0}]]
    } else {
        set face [expr {$key_left - $halo_x}]
        set far $core_left
        foreach inst [$block getInsts] {
            set other [ord::dbu_to_microns [[$inst getBBox] xMax]]
            if {[[$inst getMaster] isBlock] && $other < $key_left} {
                set far [expr {max($far, $other + $halo_x)}]
            }
        }
        set column [list [expr {($face + $far) / 2.0}] $face]
    }
    lassign $column left right
    set left [snap $left $site_width]
    set right [snap $right $site_width]

    # Size the fence for the stage's cells
    set stage_insts {}
    set stage_area 0.0
    foreach inst [$block getInsts] {
        if {[string match "u_ring/u_stage$stage\[./\]*" [$inst getName]]} {
            lappend stage_insts $inst
            set stage_area [expr {$stage_area + [area_um2 [$inst getMaster]]}]
        }
    }
    set height [expr {min($core_height, $stage_area / $fence_density / ($right - $left))}]
    set bottom [expr {max($margin, min($key_middle - $height / 2.0, $margin + $core_height - $height))}]
    set bottom [snap $bottom $row_height]
    set top [expr {min($margin + $core_height, $bottom + [snap $height $row_height])}]

    # Create the fence and its group
    set region [odb::dbRegion_create $block "fence_stage$stage"]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom] \
        [ord::microns_to_dbu $right] [ord::microns_to_dbu $top]
    set group [odb::dbGroup_create $region "stage$stage"]
    foreach inst $stage_insts {
        $group addInst $inst
    }
    puts [format "floorplan: stage %d fenced in %.1f to %.1f by %.1f to %.1f um, %d cells, %.0f%% dense" \
        $stage $left $right $bottom $top [llength $stage_insts] \
        [expr {100.0 * $stage_area / (($right - $left) * ($top - $bottom))}]]
}

check_macros
write_db $out/floorplan.odb
