source flow/top/design.tcl

set reports [file dirname $env(RESULT)]/reports
file mkdir $reports

proc place_near {inst x y} {
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}

proc middle {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SPARE GROUPS
# Spares are joined by routing, so a group reaches a flop by Manhattan distance, and the
# groups stand on the lattice that covers a plane with such diamonds: rows one reach
# apart, from the spine's south edge up, with groups two reaches apart in a row and every
# other row shifted by one reach. The reach used here leaves a share for legalization.
# Lattice places that no flop is near are left out. Every input is tied low, a tie cell
# drives at most the fanout limit, and no group joins a scan chain or the clock tree.
set flops {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::scan_flop} {
        lappend flops [middle [$inst getBBox]]
    }
}
set xs [lsort -integer [lmap flop $flops {lindex $flop 0}]]
set x_low [lindex $xs 0]
set x_high [lindex $xs end]
set y_low [[outline u_part0] yMax]
set y_high [[outline u_part2] yMin]
set reach [expr {$::spare_reach * $dbu}]
set step [expr {round($reach * $::spare_slack)}]
# The spine has no rows across the centre channel, so no group is put there; the flops
# that such a place would have reached take groups of their own below.
set channel_low [[outline u_part0] xMax]
set channel_high [[outline u_part1] xMin]
set group_half [expr {round($::spare_group_half * $dbu)}]
set sites {}
for {set row 0} {$y_low + ($row - 1) * $step < $y_high} {incr row} {
    set y [expr {min($y_low + $row * $step, $y_high)}]
    for {set x [expr {$x_low + ($row % 2) * $step}]} {$x - $step < $x_high} {incr x [expr {2 * $step}]} {
        if {$x > $channel_low - $group_half && $x < $channel_high + $group_half} {
            continue
        }
        foreach flop $flops {
            if {abs([lindex $flop 0] - $x) + abs([lindex $flop 1] - $y) <= $step} {
                lappend sites [list $x $y]
                break
            }
        }
    }
}
puts "spares: [llength $sites] groups on the lattice"

proc spare_group {index x y} {
    set block [ord::get_db_block]
    set cells {}
    set tie ""
    set loads 0
    foreach master_name $::spare_cells {
        set master [[ord::get_db] findMaster $master_name]
        set inst [odb::dbInst_create $block $master spare_${index}_[llength $cells]]
        lappend cells $inst
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ne "SIGNAL" && [$mterm getSigType] ne "CLOCK"} {
                continue
            }
            if {[$mterm getIoType] ne "INPUT"} {
                continue
            }
            if {$tie eq "" || $loads == $::spare_tie_fanout} {
                set tie_inst [odb::dbInst_create $block [[ord::get_db] findMaster $::spare_tie] \
                    spare_${index}_tie[llength $cells]_$loads]
                set tie [odb::dbNet_create $block spare_${index}_low[llength $cells]_$loads]
                [$tie_inst findITerm L_LO] connect $tie
                lappend cells $tie_inst
                set loads 0
            }
            [$inst findITerm [$mterm getName]] connect $tie
            incr loads
        }
    }
    # side by side on one row, so that legalization moves the group as a whole
    set width 0
    foreach inst $cells {
        incr width [[$inst getMaster] getWidth]
    }
    set left [expr {$x - $width / 2}]
    foreach inst $cells {
        set master [$inst getMaster]
        $inst setLocation $left [expr {$y - [$master getHeight] / 2}]
        $inst setPlacementStatus PLACED
        $inst setDoNotTouch 1
        incr left [$master getWidth]
    }
    return $cells
}

set spare_instances {}
set group_sites {}
foreach site $sites {
    lassign $site x y
    lappend spare_instances {*}[spare_group [llength $group_sites] $x $y]
    lappend group_sites $site
}

# ANTENNA DIODES
# The partition abstract has no antenna values, so a top net that ends on a partition
# input, or starts from a partition output, gets a diode beside the partition pin or
# beside each gate that it drives.
set diode_master [[ord::get_db] findMaster $::antenna_diode]
set diodes {}
proc add_diode {net x y} {
    set diode [odb::dbInst_create $::block $::diode_master antenna_[llength $::diodes]]
    [$diode findITerm A] connect $net
    place_near $diode $x $y
    $diode setDoNotTouch 1
    lappend ::diodes $diode
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "BLOCK"} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isInputSignal]} {
            add_diode $net {*}[middle [$iterm getBBox]]
        } else {
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && [[[$load getInst] getMaster] getType] ne "BLOCK"} {
                    add_diode $net {*}[middle [[$load getInst] getBBox]]
                }
            }
        }
    }
}

detailed_placement

# Legalizing moves groups off crowded spots, so reach is checked on legal places. A flop
# beyond it gets a group of its own, the farthest first.
# Reach counts to every kind of spare cell, so a group that legalization scattered
# shows too.
proc spare_places {} {
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match spare_* [$inst getName]] && $name ne $::spare_tie} {
            dict lappend places $name [middle [$inst getBBox]]
        }
    }
    return $places
}
while {1} {
    set places [spare_places]
    set farthest ""
    set farthest_distance $reach
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $::scan_flop} {
            continue
        }
        lassign [middle [$inst getBBox]] x y
        set worst 0
        dict for {kind points} $places {
            set nearest inf
            foreach place $points {
                set nearest [expr {min($nearest, abs($x - [lindex $place 0]) + abs($y - [lindex $place 1]))}]
            }
            set worst [expr {max($worst, $nearest)}]
        }
        if {$worst > $farthest_distance} {
            set farthest [list $x $y]
            set farthest_distance $worst
        }
    }
    if {$farthest eq ""} {
        break
    }
    lappend spare_instances {*}[spare_group [llength $group_sites] {*}$farthest]
    lappend group_sites $farthest
    puts [format "spares: a group added at a flop %.1f um from the nearest spare of some kind" [expr {$farthest_distance / $dbu}]]
    detailed_placement
}
global_connect

# DECAP
# Guided by the drop of VDD, up to decap_share of the standard cells' area. Decap cells
# go in before detailed routing, where they keep Metal1 clean.
proc standard_cell_area {} {
    set area 0.0
    set decap 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "BLOCK"} {
            continue
        }
        set cell [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        if {[string match sg13g2_decap_* [$master getName]]} {
            set decap [expr {$decap + $cell}]
        } elseif {![string match sg13g2_fill_* [$master getName]]} {
            set area [expr {$area + $cell}]
        }
    }
    list $area $decap
}
lassign [standard_cell_area] cell_area
set decap_cell_values {}
foreach name $::decap_cells {
    set master [[ord::get_db] findMaster $name]
    lappend decap_cell_values $name [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# The drop is taken from the chip grid taps of the grid stage.
set sources [file dirname $env(RESULT)]/vdd_sources.csv
set channel [open $sources w]
foreach line [split [string trim [read [set taps [open [file dirname $env(RESULT)]/power_taps.txt]]]] "\n"] {
    lassign $line net layer x y
    if {$net eq "VDD"} {
        puts $channel "$x, $y, $::tap_length, $::supply_volts"
    }
}
close $taps
close $channel
analyze_power_grid -net VDD -corner slow -vsrc $sources
insert_decap -target_cap [expr {$cell_area * $::decap_share}] -cells $decap_cell_values -net VDD
global_connect
lassign [standard_cell_area] cell_area decap_area
set decap_percent [expr {100.0 * $decap_area / $cell_area}]
puts [format "decap: %.0f um2, %.2f%% of %.0f um2 of standard cells" $decap_area $decap_percent $cell_area]
puts [format "spares: %d cells in %d groups, %.2f%% of %d instances" [llength $spare_instances] \
    [llength $group_sites] [expr {100.0 * [llength $spare_instances] / [llength [$block getInsts]]}] \
    [llength [$block getInsts]]]
puts "antenna diodes: [llength $diodes]"
if {$decap_percent < $::decap_least} {
    error "decap: [format %.2f $decap_percent]% of the standard cells, the least is $::decap_least%"
}
check_placement -verbose

# PARTITION RINGS
# A partition's abstract leaves TopMetal1 open in its fill band for the top's trunks
# beside it. Top signals keep out of that band, so the routing stages block it; the final
# stage takes the blockages out again.
source flow/common/fill_plan.tcl
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set band [expr {round($::fill_band_topmetal1 * $dbu)}]
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set box [outline $name]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    foreach ring [list [list $x1 $y1 $x2 [expr {$y1 + $band}]] [list $x1 [expr {$y2 - $band}] $x2 $y2] \
        [list $x1 $y1 [expr {$x1 + $band}] $y2] [list [expr {$x2 - $band}] $y1 $x2 $y2]] {
        odb::dbObstruction_create $block $tm1 {*}$ring
    }
}

# GLOBAL ROUTE
# Crowded Metal2 slows detailed routing, so it keeps most of its room for pin access.
foreach {layer adjustment} $::route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

utl::teeStringBegin
global_route -congestion_report_file $reports/global_route_congestion.rpt \
    -congestion_iterations $::route_iterations -verbose
set route_log [utl::teeStringEnd]

# HOLD REPAIR ON THE ROUTES
# Routed wires move hold at the fast corner, so it is repaired again and the touched nets
# are routed anew.
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::hold_margin
detailed_placement
global_connect
utl::teeStringBegin
global_route -end_incremental -congestion_report_file $reports/global_route_congestion.rpt
append route_log [utl::teeStringEnd]
lassign [route_overflow $route_log] overflow derated_overflow

# REPORTS AT BOTH CORNERS
estimate_parasitics -global_routing
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} \
    -corner slow > $reports/global_route_setup.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -corner $corner \
        > $reports/global_route_hold_$corner.rpt
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -include_internal_latency
report_design_area
check_antennas -report_file $reports/global_route_antennas.rpt

# CHECKS
# Detailed routing starts only from a route whose setup is nearly met.
check_constrained $reports/global_route_unconstrained.rpt
check_supply_pins
check_power_grid -net VDD
check_power_grid -net VSS
# Overflow of the derated capacity alone, where every edge still has free tracks, is
# reported and left to the detailed router; overflow of the tracks themselves stops here.
set faults {}
if {$overflow ne ""} {
    lappend faults "overflow left, $overflow"
}
if {$derated_overflow ne ""} {
    puts "global route: derated capacity exceeded, $derated_overflow"
}
if {[corner_slack slow max] < -$::route_setup_limit} {
    lappend faults "setup misses by more than $::route_setup_limit ns"
}
if {[llength $faults]} {
    write_def [file rootname $env(RESULT)]_failed.def
    error "global route: [join $faults {; }]"
}

write_db $env(RESULT)
write_def [file rootname $env(RESULT)].def
