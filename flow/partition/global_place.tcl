source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl

read_kit_liberty
read_db $::env(SOURCE)
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer

# GLOBAL PLACEMENT
# Not timing driven: its repair drops buffers into the SRAM halos and changes the netlist
# before the scan stitch. Slews and loads are repaired after the stitch, timing after the
# clock tree.
global_placement -routability_driven -density $::place_density

source flow/partition/scan_stitch.tcl

# REPAIR
# scan_en, the reset and other wide nets get buffer trees, which are then placed among
# the cells without moving these far.
estimate_parasitics -placement
repair_design
global_placement -incremental -routability_driven -density $::place_density
global_connect

# REPORTS
set reports [file dirname $::env(RESULT)]/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} \
    > $reports/global_place_setup.rpt
report_design_area
report_worst_slack -max
report_tns

# CHECKS
# Cells are not on rows yet, so the grid is checked as drawn and the cells by their pins.
check_constrained $reports/global_place_unconstrained.rpt
check_macros
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $::env(RESULT)
write_def [file rootname $::env(RESULT)].def
write_verilog [file rootname $::env(RESULT)].v
