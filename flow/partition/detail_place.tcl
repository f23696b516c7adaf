source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl

read_kit_liberty
read_db $::env(SOURCE)
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use

# REPAIR
# scan_en, the reset and the long nets of the placed design get their buffer trees here.
estimate_parasitics -placement
repair_design

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# REPORTS
set reports [file dirname $::env(RESULT)]/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} \
    > $reports/detail_place_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 > $reports/detail_place_hold.rpt
report_design_area
report_worst_slack -max
report_tns

# CHECKS
check_constrained $reports/detail_place_unconstrained.rpt
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(RESULT)
write_def [file rootname $::env(RESULT)].def
