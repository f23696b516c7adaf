source flow/top/design.tcl

# TIMING REPAIR
# The constraints were read again behind the tree, so port budgets count from the mean
# arrival at the registers. Setup is repaired at the slow corner and hold at both; the
# trunk and H stay as built.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin $::setup_margin
repair_timing -hold -hold_margin $::hold_margin

# SHIFT MODE
# In shift the raw resets reach every flop through the test bypass, under their 7.0 ns
# bound, which functional timing never sees. The shift constraints set the same ports and
# exceptions as the functional ones, so reading one over the other switches the mode. The
# repair may only size up and buffer: with a 40 ns period it would otherwise size the
# functional paths down.
read_constraints $env(SHIFT_SDC)
estimate_parasitics -placement
repair_timing -setup -setup_margin $::shift_setup_margin -skip_size_down -skip_buffer_removal \
    -skip_pin_swap -skip_gate_cloning
puts [format "shift mode: setup %.3f ns, hold %.3f ns" [corner_slack slow max] [corner_slack fast min]]
read_constraints $env(SDC)

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

# REPORTS AT BOTH CORNERS
set reports [file dirname $env(RESULT)]/reports
file mkdir $reports
estimate_parasitics -placement
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} \
    -corner slow > $reports/repair_setup.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -corner $corner \
        > $reports/repair_hold_$corner.rpt
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -include_internal_latency
report_design_area

# CHECKS
check_constrained $reports/repair_unconstrained.rpt
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $env(RESULT)
write_def [file rootname $env(RESULT)].def
