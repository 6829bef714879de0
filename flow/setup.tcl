# OpenROAD session setup
source $::env(FLOW_DIR)/libraries.tcl

set design $::env(DESIGN)
set out $::env(FLOW_BUILD)
set_thread_count $::env(THREADS)

# Read the views, SS unless the stage sets corners
source $platform/liberty_suppressions.tcl
foreach lef [lef_files] {
    read_lef $lef
}
if {![info exists corners]} {
    set corners SS
}
if {[llength $corners] == 1} {
    foreach lib [liberty_files $corners] {
        read_liberty $lib
    }
} else {
    define_corners {*}$corners
    foreach corner $corners {
        foreach lib [liberty_files $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# Load a stage database with its constraints
proc load_stage {database} {
    global out
    read_db $out/$database
    read_constraints
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# Read the functional constraints and the wire models
# An object that matches nothing only warns in OpenSTA, so any warning from the SDC stops the flow.
proc read_constraints {} {
    global platform
    tee -variable messages [list read_sdc $::env(FUNC_SDC)]
    if {[regexp {\[WARNING STA-[0-9]+[^\n]*} $messages warning]} {
        error "constraints: $warning"
    }
    source $platform/setRC.tcl
    set_dont_use $::env(DONT_USE)
}

# Free or hold the test controls
# Case analysis hides the trees of scan_en and scan_mode from port buffering and design repair, so they are freed
# for those steps and held again for timing repair, where a free scan_mode would add paths that no mode has.
proc test_controls {state} {
    set controls [get_ports {scan_en scan_mode}]
    if {$state eq "free"} {
        unset_case_analysis $controls
    } else {
        set_case_analysis 0 $controls
    }
}

# Stop on an unconstrained endpoint, an unclocked register or a loop
# check_setup only prints its findings, so its report is read back.
proc check_constraints {} {
    tee -variable report [list check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock \
        -unconstrained_endpoints -loops -generated_clocks]
    if {[regexp {Warning: [^\n]*} $report fault]} {
        error "constraints: $fault"
    }
}

# Stop on an illegal macro
# check_placement passes a macro that overlaps another, so each macro is checked here: inside the core, with its
# M4 pins on tracks, in R0 or MY, fixed, and clear of every other instance.
proc check_macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set track [ord::microns_to_dbu 0.048]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        }
    }
    foreach macro $macros {
        set box [$macro getBBox]
        set name [$macro getName]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            error "macros: $name lies outside the core"
        }
        if {[$box yMin] % $track != 0} {
            error "macros: $name has its pins off the M4 tracks"
        }
        if {[$macro getOrient] ni {R0 MY}} {
            error "macros: $name is in [$macro getOrient]"
        }
        if {[$macro getPlacementStatus] ni {FIRM LOCKED}} {
            error "macros: $name is [$macro getPlacementStatus]"
        }
        foreach inst [$block getInsts] {
            if {$inst eq $macro || ![$inst isPlaced]} {
                continue
            }
            set other [$inst getBBox]
            if {[$other xMin] < [$box xMax] && [$box xMin] < [$other xMax] && [$other yMin] < [$box yMax] && [$box yMin] < [$other yMax]} {
                error "macros: $name overlaps [$inst getName]"
            }
        }
    }
    puts "check: [llength $macros] macros legal"
}

# Take the fences off after global placement
# The fences only steer global placement. Repair, tree and hold buffers join no group, and the legalizer keeps such
# cells out of every fence, so with the fences kept it failed on cells in the crowded channels.
proc remove_fences {} {
    set block [ord::get_db_block]
    set removed 0
    foreach group [$block getGroups] {
        odb::dbGroup_destroy $group
    }
    foreach region [$block getRegions] {
        odb::dbRegion_destroy $region
        incr removed
    }
    puts "place: $removed fences taken off after global placement"
}
