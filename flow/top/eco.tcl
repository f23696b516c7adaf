source flow/top/design.tcl
source flow/common/parasitics.tcl

set reports [file dirname $env(RESULT)]/reports
file mkdir $reports

# EXTRACTED WIRES
# The estimates of the earlier stages price a long spine wire at about half of what the
# extraction gives once its neighbours are routed beside it, so the last setup and hold
# misses are repaired here on the routed wires of both corners.
set_kit_cut_resistance
foreach corner {slow fast} {
    read_spef -corner $corner $env(PARASITICS)_$corner.spef
}
set before [list [corner_slack slow max] [corner_slack fast min]]
puts [format "eco: before, setup %.3f ns (slow), hold %.3f ns (fast)" {*}$before]

# REPAIR
# Cells are sized and buffers added where the wires are; no cell moves, the clock tree
# stays, and the pin buffers and their stubs are left alone.
set masters [dict create]
set places [dict create]
set statuses [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
    dict set places [$inst getName] [$inst getLocation]
    dict set statuses [$inst getName] [$inst getPlacementStatus]
}
set pins_of [dict create]
foreach net [$block getNets] {
    dict set pins_of [$net getName] [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
}
global_route -start_incremental
repair_timing -setup -setup_margin $::eco_setup_margin -sequence {size buffer} -skip_last_gasp

# OUTPUT HOLD
# Flat timing of both levels takes the budgets of the core_clk outputs from a register
# inside a partition, which the fast corner clocks about 0.075 ns after the top's own
# reference, so those outputs are repaired here against that much more hold. The later
# stages read the constraints as they are.
set core_outputs [get_ports {in_ready load_ready drain_valid drain_data[*] call_valid call_data[*]}]
for {set chain 0} {$chain < 26} {incr chain} {
    lappend core_outputs [get_ports "scan_out\[$chain\]"]
}
set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$::output_hold_allowance}] $core_outputs
puts [format "eco: core_clk outputs, hold %.3f ns (fast) with the allowance" \
    [corner_slack fast min]]
repair_timing -hold -hold_margin $::hold_margin -skip_cell_moves

# LEGAL PLACES
# Only new and resized cells move; every other cell is held where it stands.
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            $inst setPlacementStatus PLACED
        }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $statuses $name]} {
        $inst setPlacementStatus [dict get $statuses $name]
    }
}
check_placement -verbose

# ROUTES OF WHAT CHANGED
set rerouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] {$iterm getName}]]
    set touched [expr {![dict exists $pins_of $name] || [dict get $pins_of $name] ne $pins}]
    if {!$touched} {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[dict get $places [$inst getName]] ne [$inst getLocation]
                || [dict get $masters [$inst getName]] ne [[$inst getMaster] getName]} {
                set touched 1
                break
            }
        }
    }
    if {$touched && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted $touched
}
global_connect
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -droute_time_limit $::route_time_limit
set markers [route_markers]
lassign [wiring_faults] faults wiring
set rings [regexp -all -line {^Loop } $wiring]
puts [format "eco: %d cells new or resized, %d nets routed again; %d markers, %d wiring faults of which %d are rings" \
    [llength $changed] $rerouted $markers $faults $rings]
if {$markers > $rings || $faults > $rings} {
    write_db [file rootname $env(RESULT)]_failed.odb
    error "eco: markers or faults of the wiring left"
}

# The database is written ahead of the next extraction, which drops the router's patches.
write_db $env(RESULT)
