source [file join [file dirname [info script]] setup.tcl]

read_db $build_dir/2_4_scan_replace.odb
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# The SRAM's periphery (VDD!) and array (VDDARRAY!) both run from the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under every row, fed by via stacks from vertical TopMetal1 straps, which are the
# block's supply pins. A pair of straps every 75.6 um (20 rows) keeps the stacks to about 4% of the
# vertical tracks on Metal2 and Metal4. By estimate the static drop along rails and straps is a few mV.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -spacing 35.6 -offset 18.9
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# SRAM GRID
# The SRAM's supply pins run upright on Metal4: VDD! over the lower 38.8 um of the macro, VDDARRAY!
# from 45.5 um up, VSS! over the whole height (LEF, R0). Horizontal Metal5 straps every 10 um cross
# all of them in both bands and meet the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells $sram_master -grid_over_boundary -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 10.0 -spacing 3.0 -offset 1.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

save_stage 2_floorplan
