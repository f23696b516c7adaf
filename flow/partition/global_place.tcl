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
# Not timing driven: its repair drops buffers into the SRAM halos. Slews, loads and setup
# are repaired after it, hold after the clock tree.
global_placement -routability_driven -density $::place_density

# SETUP REPAIR
# Placed wires leave single-strength gates driving 0.1 to 0.16 pF with slews over 1 ns,
# which is within the slew limits. These drivers are sized and buffered before the scan
# stitch, because the repair moves light loads behind inverter pairs and would put the
# next flop of a chain behind them. The logic keeps its synthesized form, and no flop
# is copied, so every flop still pairs by name with the RTL.
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap

source flow/partition/scan_stitch.tcl

# REPAIR
# The scan ports, scan_en, the reset and other wide nets get buffer trees, which are then
# placed among the cells without moving these far.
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
