source flow/setup.tcl
read_checkpoint $::env(BUILD_DIR)/2_floorplan.odb

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The TopMetal2 straps are the block's supply pins, where the chip's grid feeds it.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_stripe -grid core -layer TopMetal2 -width 2.2 -pitch 75.6 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# The memories' supply pins run upright on Metal4, which the core grid does
# not reach. Metal5 stripes cross them and join the TopMetal1 straps. The
# short VDD! pins run 38.8 um from the pin edge, so a pitch of 25 um puts a
# VDD stripe on them, and the offset keeps every stripe clear of their ends.
set memory_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend memory_cells [[$inst getMaster] getName]
  }
}
set memory_cells [lsort -unique $memory_cells]
define_pdn_grid -name memories -macro -cells $memory_cells -grid_over_boundary -voltage_domains Core -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid memories -layer Metal5 -width 4.0 -spacing 8.5 -pitch 25.0 -offset 8.0 -starts_with POWER
add_pdn_connect -grid memories -layers {Metal4 Metal5}
add_pdn_connect -grid memories -layers {Metal5 TopMetal1}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(BUILD_DIR)/3_pdn.odb
