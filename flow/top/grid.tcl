source flow/top/design.tcl

set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TRUNK PLACES
# North-south current has only the TopMetal1 trunks in the west margin, the centre
# channel and the east margin, so each rail's trunk there is wider than the 25 um that
# the drop budget needs. Offsets of the grid commands are strap centres.
set trunk_width $::trunk_width
set trunk_gap $::trunk_gap
set trunk_pair [expr {2 * $trunk_width + $trunk_gap}]
set channel_low [microns [[outline u_part0] xMax]]
set channel_high [microns [[outline u_part1] xMin]]
lassign [trunk_plan] trunk_centres trunk_spacing trunks
if {[lindex $trunks 1] < $channel_low || [lindex $trunks 1] + $trunk_pair > $channel_high} {
    error "the centre trunks do not fit the channel from $channel_low to $channel_high um"
}

# SPINE STRAPS
# TopMetal1 pairs in the spine and channels, set halfway between trunk centres so that
# none lands on a trunk.
set spine_width $::spine_strap_width
set spine_gap $::spine_strap_gap
set spine_pitch [on_grid [expr {$trunk_spacing / round($trunk_spacing / $::spine_strap_pitch)}]]
set spine_offset [on_grid [expr {[lindex $trunk_centres 0] + $spine_pitch / 2 - ($spine_gap + $spine_width) / 2}]]

# TOPMETAL2 STRAPS
# Each partition keeps its TopMetal2 fill out of rows at its own pair pitch from its
# outer edge. The south row's pairs are therefore laid from the south die edge upwards
# and the north row's from the north edge downwards, both at that pitch, and the two
# series meet in the spine. As many pairs go in as leave the closing gap between the last
# two at least the wide-metal spacing, and the south series takes the larger half.
source flow/common/fill_plan.tcl
set strap_width $::strap_width
set strap_gap $::strap_gap
set strap_edge $::tm2_pair_offset
set strap_pitch $::tm2_pair_pitch
set strap_pair [expr {2 * $strap_width + $strap_gap}]
if {abs($strap_pair - $::tm2_pair_height) > 0.001} {
    error "grid: a pair of [format %.2f $strap_pair] um does not fit the partitions' $::tm2_pair_height um rows"
}
set strap_span [expr {$die_height - 2 * $strap_edge - $strap_pair}]
set strap_count [expr {int(floor(($strap_span - $strap_pair - $strap_gap) / $strap_pitch)) + 2}]
set south_count [expr {($strap_count + 1) / 2}]
set north_count [expr {$strap_count - $south_count}]
set north_low [on_grid [expr {$die_height - $strap_edge - $strap_pair - ($north_count - 1) * $strap_pitch}]]
set closing_pitch [on_grid [expr {$north_low - $strap_edge - ($south_count - 1) * $strap_pitch}]]
puts [format "grid: %d TopMetal2 pairs, %d from the south edge and %d from the north at %.2f um, closing gap %.2f um" \
    $strap_count $south_count $north_count $strap_pitch $closing_pitch]

# CORE GRID
# The rails reach TopMetal1 through via stacks. Metal5 has no supply straps here: it runs
# parallel to the rails, so its straps block the stacks beside them (PDN-0178), and the
# spine buses want its tracks.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid top -layer Metal1 -width $::rail_width -followpins
add_pdn_stripe -grid top -layer TopMetal1 -width $trunk_width -spacing $trunk_gap \
    -pitch $trunk_spacing -offset [expr {[lindex $trunks 0] + $trunk_width / 2}] -starts_with POWER
add_pdn_stripe -grid top -layer TopMetal1 -width $spine_width -spacing $spine_gap \
    -pitch $spine_pitch -offset $spine_offset
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_gap \
    -pitch $strap_pitch -offset [expr {$strap_edge + $strap_width / 2}] -number_of_straps $south_count
add_pdn_stripe -grid top -layer TopMetal2 -width $strap_width -spacing $strap_gap \
    -pitch $strap_pitch -offset [expr {$north_low + $strap_width / 2}] -number_of_straps $north_count
add_pdn_connect -grid top -layers {Metal1 TopMetal1}
add_pdn_connect -grid top -layers {TopMetal1 TopMetal2}

# PARTITIONS
# A partition's supply pins are its TopMetal1 straps; the top only drops vias onto them
# from its TopMetal2 straps.
define_pdn_grid -name partition -macro -cells ppc_partition -grid_over_boundary
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# The spine straps would also run over the partitions, whose TopMetal1 is their own, so
# that layer is blocked over them while the grid is built. Top signals may still cross
# a partition there.
set tm1 [[ord::get_db_tech] findLayer TopMetal1]
set blockages {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set box [outline $name]
    lappend blockages [odb::dbObstruction_create $block $tm1 \
        [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

pdngen -dont_add_pins
foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
}

# NARROW STACKS BESIDE THE PINS
# The port buffers' rows at the ends of the centre channel run under both centre trunks,
# and the spine's rows at the west and east edges under the outer trunk of each margin. A
# stack as wide as the trunk at every rail would close Metal2 to Metal5 between a pin and
# its buffer, and in the channel to the wires that run down it. There each becomes a stack
# as narrow as a spine strap's: at the trunk's centre line in the channel, where the pins
# keep clear of it, and at the trunk's inner edge in the margins, away from the pins.
set strap [expr {round($::spine_strap_width * $dbu)}]
set trunk_dbu [expr {round($trunk_width * $dbu)}]
set die_box [$block getDieArea]
set island [expr {$::island_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set channel_low_dbu [[outline u_part0] xMax]
set channel_high_dbu [[outline u_part1] xMin]
set spine_low_dbu [[outline u_part0] yMax]
set spine_high_dbu [[outline u_part2] yMin]
set west_trunk [expr {round([lindex $trunks 0] * $dbu)}]
set east_trunk [expr {round(([lindex $trunks 2] + $trunk_width + $trunk_gap) * $dbu)}]
# zones {x1 y1 x2 y2 centre}, where centre is the x of the narrow stack, or "" for the
# middle of the stack it replaces
set zones [list \
    [list $channel_low_dbu [$die_box yMin] $channel_high_dbu [expr {[$die_box yMin] + $island}] ""] \
    [list $channel_low_dbu [expr {[$die_box yMax] - $island}] $channel_high_dbu [$die_box yMax] ""] \
    [list $west_trunk $spine_low_dbu [expr {$west_trunk + $trunk_dbu}] $spine_high_dbu \
        [expr {$west_trunk + $trunk_dbu - $strap / 2}]] \
    [list $east_trunk $spine_low_dbu [expr {$east_trunk + $trunk_dbu}] $spine_high_dbu \
        [expr {$east_trunk + $strap / 2}]]]
set narrow_vias [dict create]
foreach candidate [$block getVias] {
    if {[regexp "^(via\\d+_\\d+)_${strap}_440_" [$candidate getName] -> pair]} {
        dict set narrow_vias $pair $candidate
    }
}
set narrowed [dict create]
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia]} {
                continue
            }
            set via [$wire getBlockVia]
            if {$via eq "NULL" || ![regexp {^(via\d+_\d+)_(\d+)_440_} [$via getName] -> pair width] || $width <= $strap} {
                continue
            }
            set zone ""
            set middle_y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            foreach candidate $zones {
                lassign $candidate x1 y1 x2 y2
                if {[$wire xMin] >= $x1 && [$wire xMax] <= $x2 && $middle_y >= $y1 && $middle_y <= $y2} {
                    set zone $candidate
                }
            }
            if {$zone eq ""} {
                continue
            }
            if {![dict exists $narrow_vias $pair]} {
                error "grid: no $pair via of the spine straps' width to narrow the stacks beside the pins"
            }
            set narrow [dict get $narrow_vias $pair]
            set x [expr {[lindex $zone 4] eq "" ? ([$wire xMin] + [$wire xMax]) / 2 : [lindex $zone 4]}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2}]
            set shape_type [$wire getWireShapeType]
            odb::dbSBox_destroy $wire
            set placed [odb::dbSBox_create $swire $narrow $x $y $shape_type]
            set dx [expr {$x - ([$placed xMin] + [$placed xMax]) / 2}]
            set dy [expr {$y - ([$placed yMin] + [$placed yMax]) / 2}]
            if {$dx || $dy} {
                odb::dbSBox_destroy $placed
                odb::dbSBox_create $swire $narrow [expr {$x + $dx}] [expr {$y + $dy}] $shape_type
            }
            dict incr narrowed [lsearch -exact $zones $zone]
        }
    }
}
foreach index {0 1 2 3} place {"south channel" "north channel" "west margin" "east margin"} {
    if {![dict exists $narrowed $index]} {
        error "grid: no via stack found to narrow in the $place"
    }
    puts "grid: [dict get $narrowed $index] vias narrowed in the $place"
}

# PARTITION CORRIDORS
# Every TopMetal2 strap that crosses a partition must lie inside one of the rows that the
# partition keeps free of fill, in the partition's own coordinates.
set tm2 [[ord::get_db_tech] findLayer TopMetal2]
set outside {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    set mirrored [expr {[$inst getOrient] eq "MX"}]
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $tm2} {
                    continue
                }
                if {[$wire yMax] <= [$box yMin] || [$wire yMin] >= [$box yMax]
                    || [$wire xMax] <= [$box xMin] || [$wire xMin] >= [$box xMax]} {
                    continue
                }
                if {$mirrored} {
                    set low [expr {([$box yMax] - [$wire yMax]) / double($dbu)}]
                } else {
                    set low [expr {([$wire yMin] - [$box yMin]) / double($dbu)}]
                }
                set high [expr {$low + [$wire getDY] / double($dbu)}]
                set row [expr {floor(($low - $::tm2_pair_offset + 0.001) / $::tm2_pair_pitch)}]
                set row_low [expr {$::tm2_pair_offset + $row * $::tm2_pair_pitch}]
                if {$low < $row_low - 0.001 || $high > $row_low + $::tm2_pair_height + 0.001} {
                    lappend outside [format "%s %s %.3f to %.3f" $name $net_name $low $high]
                }
            }
        }
    }
}
if {[llength $outside]} {
    error "grid: TopMetal2 straps outside the partitions' pair rows: [lrange $outside 0 3]"
}
puts "grid: every TopMetal2 strap over a partition lies in its pair rows"

# CHIP GRID TAPS
# Three taps a rail on each of the north and south edges, over the three trunks. They are
# the supply pins of the block and the power sources of the drop analysis. At each edge
# one rail's strap is outermost; the other rail's taps lie on the inner strap, so the
# outer strap is cut there and a finger of the inner rail runs out to the edge. Every tap
# reaches the die edge, where the chip grid joins it.
set tech [ord::get_db_tech]
set top_layer [$tech findLayer $::supply_layer]
set tap_length $::tap_length
set clearance $::tap_clearance
proc um_box {layer x1 y1 x2 y2} {
    list $layer [expr {round($x1 * $::dbu)}] [expr {round($y1 * $::dbu)}] [expr {round($x2 * $::dbu)}] [expr {round($y2 * $::dbu)}]
}
# Cuts a rail's shapes on a layer out of a box: stripes keep what lies outside it, and
# vias inside it go.
proc cut_rail {net layer x1 y1 x2 y2} {
    set cut 0
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire xMax] <= $x1 || [$wire xMin] >= $x2 || [$wire yMax] <= $y1 || [$wire yMin] >= $y2} {
                continue
            }
            if {[$wire isVia]} {
                odb::dbSBox_destroy $wire
                incr cut
                continue
            }
            if {[$wire getTechLayer] ne $layer} {
                continue
            }
            set pieces {}
            if {[$wire xMin] < $x1} {
                lappend pieces [list [$wire xMin] [$wire yMin] $x1 [$wire yMax]]
            }
            if {[$wire xMax] > $x2} {
                lappend pieces [list $x2 [$wire yMin] [$wire xMax] [$wire yMax]]
            }
            set shape_type [$wire getWireShapeType]
            odb::dbSBox_destroy $wire
            foreach piece $pieces {
                odb::dbSBox_create $swire $layer {*}$piece $shape_type
            }
            incr cut
        }
    }
    return $cut
}
set taps {}
set die_top [expr {round($die_height * $dbu)}]
foreach net_name {VDD VSS} rail {0 1} other {VSS VDD} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set bterm [odb::dbBTerm_create $net $net_name]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set south [expr {$strap_edge + $rail * ($strap_width + $strap_gap)}]
    set north [expr {$die_height - $strap_edge - $strap_pair + $rail * ($strap_width + $strap_gap)}]
    foreach y_low [list $south $north] edge {south north} {
        set inner [expr {($edge eq "south") == ($rail == 1)}]
        foreach trunk $trunks {
            set x [expr {$trunk + $rail * ($trunk_width + $trunk_gap) + $trunk_width / 2}]
            set y [expr {$y_low + $strap_width / 2}]
            if {$inner} {
                set outer_low [expr {$edge eq "south" ? $y_low - $strap_gap - $strap_width : $y_low + $strap_width + $strap_gap}]
                lassign [um_box $top_layer [expr {$x - $tap_length / 2 - $clearance}] $outer_low \
                    [expr {$x + $tap_length / 2 + $clearance}] [expr {$outer_low + $strap_width}]] layer x1 y1 x2 y2
                if {![cut_rail [$block findNet $other] $layer $x1 $y1 $x2 $y2]} {
                    error "grid: no $other strap to cut beside the $net_name tap at $x $y"
                }
            }
            if {$edge eq "south"} {
                set finger [um_box $top_layer [expr {$x - $tap_length / 2}] 0 [expr {$x + $tap_length / 2}] [expr {$y_low + $strap_width}]]
            } else {
                set finger [um_box $top_layer [expr {$x - $tap_length / 2}] $y_low [expr {$x + $tap_length / 2}] $die_height]
            }
            odb::dbSBox_create $swire {*}$finger [[lindex [$swire getWires] 0] getWireShapeType]
            set bpin [odb::dbBPin_create $bterm]
            odb::dbBox_create $bpin {*}$finger
            $bpin setPlacementStatus FIRM
            lappend taps [format "%s %s %.2f %.2f" $net_name $::supply_layer $x $y]
        }
    }
}
set report [open [file join [file dirname $env(RESULT)] power_taps.txt] w]
foreach tap $taps {
    puts $report $tap
    puts "tap $tap"
}
close $report

# CHECKS
check_supply_pins
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $env(RESULT)
