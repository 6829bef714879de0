# Kintampo-MEE power grid
source $::env(FLOW_DIR)/setup.tcl
load_stage floorplan.odb

# Connect the supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the standard-cell grid
# The M7 straps are the block's supply pins, which the chip's M8 and M9 grid crosses.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.256 -pitch $::env(M7_STRAP_PITCH) -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts
# pdngen's default array puts V6 cuts 34 nm apart, under the deck's 45 nm spacing, so the pitch is set here.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Build the macro grids
# Dense M5 straps cross the horizontal M4 supply pins of each macro and join the M6 straps above.
# The grid's halo is one row shorter than the rows' own at the south and north faces. Rows stop at the halo, so the
# last row under a stack has its VSS rail on the halo's edge, and with equal halos pdngen cut the core M5 straps
# below that rail and left it unfed across the stack (15.3 mV, runs/ir-grid.rst).
set block [ord::get_db_block]
set row_height [ord::dbu_to_microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set grid_halo_y [expr {$::env(MACRO_HALO_Y) - $row_height}]
define_pdn_grid -name macros -voltage_domains Core -macro -cells {fakeram_256x128 fakeram_256x64 fakeram7_64x256} \
    -halo [list $::env(MACRO_HALO_X) $grid_halo_y]
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Check every supply reaches the grid
check_power_grid -net VDD
check_power_grid -net VSS
write_db $out/pdn.odb
