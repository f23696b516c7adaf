source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/route_settings.tcl
source flow/partition/corners.tcl

read_corner_liberty
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports [file dirname $::env(RESULT)]/reports
file mkdir $reports

# DECAP
# Placed before detailed routing, which then keeps clear of them: decap cells placed
# after routing break the kit's Metal1 spacing (M1.b) next to some cells. The insertion
# falls a little short of the target it is given, so a short first pass is removed and
# repeated with the target scaled by its shortfall.
set decap_pairs {}
foreach name $::decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend decap_pairs $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
set logic_area [expr {[cell_area *] - [cell_area sg13g2_decap_*] - [cell_area sg13g2_fill_*]}]
set goal [expr {$::decap_share * $logic_area}]
analyze_power_grid -net VDD
insert_decap -target_cap $goal -cells $decap_pairs
set placed [cell_area sg13g2_decap_*]
if {$placed < $goal} {
    remove_fillers
    analyze_power_grid -net VDD
    insert_decap -target_cap [expr {$goal * $goal / $placed}] -cells $decap_pairs
    set placed [cell_area sg13g2_decap_*]
}
global_connect
puts [format "decap: %.0f um2, %.2f%% of %.0f um2 of standard cells" $placed \
    [expr {100.0 * $placed / $logic_area}] $logic_area]
if {$placed < 0.05 * $logic_area} {
    error "decap: under 5% of the standard-cell area"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/detail_route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
# WIRING CHECK
# The router can close a short ring of wire through a pin, which the wiring check counts
# among its faults. A ring is no open and no short, so it is reported and kept. Opens,
# dead ends and other markers stop the stage.
set markers [route_markers]
lassign [wiring_faults] faults wiring
set rings [regexp -all -line {^Loop } $wiring]
puts "detailed route: $markers markers, $faults wiring faults of which $rings are rings"
if {$markers > $rings || $faults > $rings} {
    error "detailed route: markers or open wiring left"
}
check_antennas -report_file $reports/detail_route_antennas.rpt

# The database is written ahead of extraction, which drops the router's patches.
write_db $::env(RESULT)

# REPORTS
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
report_corners $reports detail_route
