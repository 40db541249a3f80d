# Power grid
source $::env(FLOW_DIR)/common.tcl
load_stage pins
set block [ord::get_db_block]

# Connect supplies
# The SRAM's array supply VDDARRAY! shares VDD with its periphery.
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VDD -power -inst_pattern {.*bank.*} -pin_pattern {^VDD!$}
add_global_connection -net VDD -power -inst_pattern {.*bank.*} -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -inst_pattern {.*bank.*} -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Build the core grid
# Cell rails on Metal1 run west to east and are fed by TopMetal1 straps running north to
# south, which also carry the block's supply pins. Widths and pitches are derived for the
# static drop in the run records. Metal5 straps between the cell rows left Metal1 rails
# that the grid generator could not join (PDN-0179), so Metal5 carries supply only over
# the SRAMs.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -spacing 46.0 -pitch 100.0 -offset 25.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# Build the SRAM grid
# Each macro gets its own Metal5 straps, 20 um apart, so that every macro, R0 or MX,
# has a VDD strap across both its VDD! and its VDDARRAY! pins on Metal4 and VSS straps
# across VSS!.
define_pdn_grid -name sram -macro -cells $sram_cell -halo {0.0 0.0 0.0 0.0}
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 8.0 -pitch 20.0 -offset 7.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Check supplies
check_supplies

save_stage power_grid
