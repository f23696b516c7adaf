source flow/top/design.tcl

set final [file dirname $env(DEF)]
set reports [file dirname $env(RESULT)]/reports
file mkdir $final $reports

# ROUTING BLOCKAGES
# The TopMetal1 blockages of the partitions' fill bands served the routing alone.
set blockages 0
foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] eq "TopMetal1"} {
        odb::dbObstruction_destroy $obstruction
        incr blockages
    }
}
if {$blockages != 16} {
    error "final: $blockages TopMetal1 blockages found, 16 expected"
}

# FILLER
# Plain fill cells only: the decap went in before routing.
filler_placement $::fill_cells
global_connect
check_placement -verbose

# CHECKS
lassign [wiring_faults] faults wiring
if {$faults > [regexp -all -line {^Loop } $wiring]} {
    error "final: wiring faults other than rings"
}
set markers [detailed_route -check_only -output_drc $reports/final_drc.rpt]
check_antennas -report_file $reports/final_antennas.rpt
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS

# AREAS
proc area_of {pattern} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ne "BLOCK" && [string match $pattern [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    expr {$area / $::dbu / $::dbu}
}
set decap_area [area_of sg13g2_decap_*]
set fill_area [area_of sg13g2_fill_*]
set cell_area [expr {[area_of *] - $decap_area - $fill_area}]
puts [format "area: %.0f um2 of standard cells, %.0f um2 of decap (%.2f%%), %.0f um2 of fill" \
    $cell_area $decap_area [expr {100.0 * $decap_area / $cell_area}] $fill_area]
set spare_flops 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $::plain_flop} {
        incr spare_flops
    }
}
puts "spares: [llength [get_cells spare_*]] cells, $spare_flops flops"
report_design_area

# RESULTS
# Written ahead of extraction, which drops the router's patches.
write_db $env(RESULT)
write_def $env(DEF)
write_verilog $final/nazca_ppc.v

# TIMING AT BOTH CORNERS
source flow/common/parasitics.tcl
set_kit_cut_resistance
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/$::extraction_rules
write_spef $final/nazca_ppc.spef
read_spef $final/nazca_ppc.spef
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} \
    -corner slow > $reports/final_setup.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -corner $corner \
        > $reports/final_hold_$corner.rpt
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency
check_constrained $reports/final_unconstrained.rpt
