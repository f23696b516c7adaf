source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl

read_kit_liberty
read_db $::env(SOURCE)

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD!$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails under the rows and TopMetal1 straps across them, joined by via stacks.
# The TopMetal1 straps are the partition's supply pins for the top's TopMetal2 grid.
define_pdn_grid -name core -voltage_domains CORE -pins $::pin_strap_layer
add_pdn_stripe -grid core -layer Metal1 -width $::rail_width -followpins
add_pdn_stripe -grid core -layer $::pin_strap_layer -width $::pin_strap_width \
    -pitch $::pin_strap_pitch -offset [expr {$::pin_strap_pitch / 4}]
add_pdn_connect -grid core -layers [list Metal1 $::pin_strap_layer]

# SRAM GRID
# The SRAM supplies run upright on Metal4, mostly in the band along the pin edge. Dense
# Metal5 straps over each SRAM cross them there and reach up to the TopMetal1 straps.
define_pdn_grid -name sram -macro -cells $::sram_master -voltage_domains CORE \
    -halo [list $::macro_halo $::macro_halo $::macro_halo $::macro_halo] -grid_over_boundary
add_pdn_stripe -grid sram -layer $::strap_layer -width $::sram_strap_width \
    -pitch $::sram_strap_pitch -offset [expr {$::sram_strap_pitch / 4}]
add_pdn_connect -grid sram -layers [list Metal4 $::strap_layer]
add_pdn_connect -grid sram -layers [list $::strap_layer $::pin_strap_layer]

pdngen

# CHECKS
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULT)
