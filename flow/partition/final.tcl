source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/route_settings.tcl
source flow/partition/corners.tcl
source flow/partition/sram_clock.tcl

read_corner_liberty
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use

set block [ord::get_db_block]
set final [file dirname $::env(RESULT)]
set reports [file dirname $final]/reports
file mkdir $final $reports

# FILLER
# Plain fill cells only: decap went in before routing.
filler_placement $::fill_cells
global_connect
check_placement -verbose

# CHECKS
lassign [wiring_faults] faults wiring
if {$faults > [regexp -all -line {^Loop } $wiring]} {
    error "final: wiring faults other than rings"
}
detailed_route -check_only -output_drc $reports/final_drc.rpt
check_antennas -report_file $reports/final_antennas.rpt
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# AREAS
set logic_area [expr {[cell_area *] - [cell_area sg13g2_decap_*] - [cell_area sg13g2_fill_*]}]
puts [format "area: %.0f um2 of standard cells, %.0f um2 of decap (%.2f%%), %.0f um2 of fill" \
    $logic_area [cell_area sg13g2_decap_*] [expr {100.0 * [cell_area sg13g2_decap_*] / $logic_area}] \
    [cell_area sg13g2_fill_*]]
puts "spares: [llength [get_cells spare*_flop]] groups, [llength [get_cells spare*]] cells"
report_design_area

# RESULTS
# Written ahead of extraction, which drops the router's patches.
write_db $::env(RESULT)
write_def $final/ppc_partition.def
write_verilog $final/ppc_partition.v

# TIMING
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
write_spef $final/ppc_partition.spef
read_spef $final/ppc_partition.spef
report_corners $reports final

# SRAM CLOCK LEADS
set branches [sram_branches]
report_sram_leads $branches
lassign $::sram_lead_limits low high
dict for {name entry} $branches {
    set lead [sram_lead {*}$entry slow]
    if {$lead < $low || $lead > $high} {
        error [format "final: %s clock leads its capture flops by %.3f ns, outside %.2f to %.2f ns" $name $lead $low $high]
    }
}
check_constrained $reports/final_unconstrained.rpt
