source flow/common/kit.tcl
source flow/common/cells.tcl
source scripts/checks_common.tcl
set ::verdict_width 24

# INPUTS
# LEVEL is partition or top. An input that can't be read is a FAIL, never a skipped item.
set level [expr {[info exists ::env(LEVEL)] ? $::env(LEVEL) : ""}]
if {$level ni {partition top}} {
    verdict 0 input:level "LEVEL '$level', partition or top wanted"
    exit 1
}
source flow/$level/settings.tcl
set inputs {}
foreach name [concat {TECH_LEF CELL_LEF SRAM_LEF} [expr {$level eq "top" ? "PARTITION_LEF" : ""}] DEF] {
    if {![info exists ::env($name)]} {
        verdict 0 input:files "$name not set"
        exit 1
    }
    lappend inputs $::env($name)
}
foreach input $inputs {
    if {![file readable $input] || ![file size $input]} {
        verdict 0 input:files "$input missing or empty"
        exit 1
    }
}
if {[catch {
    foreach lef [lrange $inputs 0 end-1] {
        read_lef $lef
    }
    read_def $::env(DEF)
} message]} {
    verdict 0 input:files "read failed: $message"
    exit 1
}
set block [ord::get_db_block]
if {$block eq "NULL" || ![llength [$block getInsts]]} {
    verdict 0 input:files "$::env(DEF) holds no design"
    exit 1
}
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]

# TARGETS
set target_utilization 0.52
set utilization_band {0.50 0.60}    ;# the placed partition's band, held to the end
set target_decap 5.0                ;# percent of standard-cell area
set target_spare_share {0.5 2.0}    ;# percent of instances, read as about 1%
set target_reach 150.0
set target_channel 60.0
set target_pin_layers {Metal2 Metal4}
set target_supply_layer TopMetal1
set target_orientations {u_part0 R0 u_part1 R0 u_part2 MX u_part3 MX}
set target_corners {u_part0 {south west} u_part1 {south east} u_part2 {north west} u_part3 {north east}}
# Top pin buffers: the cell, the reach and the longest routed wire from a pin to its buffer,
# a stub whose capacitance keeps the input pin under the specification's 10 fF.
set target_pin_buffer sg13g2_buf_4
set target_pin_reach 25.0
set target_pin_stub 40.0
set target_clock_pins {core_clk reg_clk}

# CELL CLASSES
# Flops by their pins, so that the check needs no Liberty. Clock gates have GCLK and
# latches GATE, so neither counts.
set flop_masters [dict create]
proc is_flop {master} {
    set name [$master getName]
    if {![dict exists $::flop_masters $name]} {
        dict set ::flop_masters $name [expr {![$master isBlock] && [$master findMTerm CLK] ne "NULL"
            && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")
            && [$master findMTerm GCLK] eq "NULL"}]
    }
    dict get $::flop_masters $name
}

proc first_few {items} {
    expr {[llength $items] ? ": [join [lrange $items 0 2] {, }]" : ""}
}

proc area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# AREAS AND CELL LISTS
set logic_area 0.0
set decap_area 0.0
set fill_area 0.0
set block_area 0.0
set counted 0
set fill_count 0
set spares {}
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set block_area [expr {$block_area + [area $master]}]
        continue
    }
    if {[string match sg13g2_fill_* $name]} {
        set fill_area [expr {$fill_area + [area $master]}]
        incr fill_count
        continue
    }
    if {[string match sg13g2_decap_* $name]} {
        set decap_area [expr {$decap_area + [area $master]}]
        continue
    }
    set logic_area [expr {$logic_area + [area $master]}]
    incr counted
    if {[string match spare* [$inst getName]]} {
        lappend spares $inst
    } elseif {[is_flop $master]} {
        lappend flops $inst
    }
}

# FINAL DATABASE
# Every row that holds a cell is filled to its last site, and every signal net with two
# pins or more is wired. A row without any cell is only counted, since the filler leaves
# rows under a placement blockage empty.
set spans [dict create]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
set gaps 0
set empty_rows 0
set empty_area 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $spans [$box yMin]]} {
        foreach span [dict get $spans [$box yMin]] {
            lassign $span x0 x1
            incr covered [expr {max(0, min($x1, [$box xMax]) - max($x0, [$box xMin]))}]
        }
    }
    if {!$covered} {
        incr empty_rows
        set empty_area [expr {$empty_area + double([$box dx]) * [$box dy] / $dbu / $dbu}]
    } elseif {$covered != [$box dx]} {
        incr gaps
    }
}
set open_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
        incr open_nets
    }
}
verdict [expr {$fill_count > 0 && !$gaps && !$open_nets}] input:final \
    "$fill_count fill cells, $gaps rows with gaps, $open_nets signal nets without wires"
if {$empty_rows} {
    note rows:empty [format "%d rows without any cell, %.0f um2" $empty_rows $empty_area]
}

# UTILIZATION
# Every cell but fill, the SRAMs or partitions included, over the core.
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$logic_area + $decap_area + $block_area}]
if {$level eq "partition"} {
    set utilization [expr {$used / $core_area}]
    lassign $utilization_band low high
    verdict [expr {$utilization >= $low && $utilization <= $high}] utilization \
        [format "%.3f of the core with decap, %.3f without, %+.1f points on the %.2f start, band %.2f to %.2f" \
        $utilization [expr {($used - $decap_area) / $core_area}] [expr {100 * ($utilization - $target_utilization)}] \
        $target_utilization $low $high]
} else {
    set free [expr {$core_area - $block_area}]
    note utilization [format "%.3f of the core with the partitions, %.3f of the core outside them (no target)" \
        [expr {$used / $core_area}] [expr {($logic_area + $decap_area) / $free}]]
}

# DECAP
set decap_share [expr {100.0 * $decap_area / $logic_area}]
verdict [expr {$decap_share >= $target_decap}] decap:share \
    [format "%.2f%%, %.0f um2 of decap on %.0f um2 of standard cells, %.0f um2 of fill" \
    $decap_share $decap_area $logic_area $fill_area]

# SPARE GROUPS
# Ties feed the group and are not counted as spares themselves.
set spare_cells {}
set spare_ties {}
set spare_flops {}
foreach inst $spares {
    set master [$inst getMaster]
    if {[string match sg13g2_tie* [$master getName]]} {
        lappend spare_ties $inst
    } else {
        lappend spare_cells $inst
        if {[is_flop $master]} {
            lappend spare_flops $inst
        }
    }
}
# Every input of a spare gate comes from a tie cell. A spare flop's clock may stay on
# the clock tree, which keeps it usable without a new clock branch.
proc driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    expr {[llength [$net getBTerms]] > 0}
}

proc tie_driven {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}
# A spare that an ECO has joined to the logic, through an input or its output, is in use.
# The checks below count only the unused ones.
proc in_use {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal] && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            return 1
        }
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && ![tie_driven $net]} {
            return 1
        }
    }
    return 0
}
set used_spares {}
set unused {}
foreach inst $spare_cells {
    if {[in_use $inst]} {
        lappend used_spares [$inst getName]
    } else {
        lappend unused $inst
    }
}
set spare_kinds [lsort -unique [lmap inst $spare_cells {[$inst getMaster] getName}]]
set spare_cells $unused
set spare_flops [lmap inst $spare_flops {
    if {$inst ni $unused} continue
    set inst
}]
note spares:used "[llength $used_spares] spare cells in use, not counted below[first_few $used_spares]"

set share [expr {100.0 * [llength $spare_cells] / $counted}]
lassign $target_spare_share low high
verdict [expr {[llength $spare_flops] && $share >= $low && $share <= $high}] spares:share \
    [format "%d groups with an unused flop, %d unused spare cells and %d ties, %.2f%% of %d instances (fill and decap aside)" \
    [llength $spare_flops] [llength $spare_cells] [llength $spare_ties] $share $counted]

set loose {}
set clocked 0
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend loose [$inst getName]/$pin
        } elseif {$pin eq "CLK" && [is_flop [$inst getMaster]] && ![tie_driven $net] && [driven $net]} {
            incr clocked
        } elseif {![tie_driven $net]} {
            lappend loose [$inst getName]/$pin
        }
    }
}
verdict [expr {![llength $loose]}] spares:tied \
    "[llength $loose] inputs not tied, $clocked flop clocks on the clock tree[first_few $loose]"

# A spare output drives nothing, so no spare is in a chain or in the logic.
set used_outputs {}
foreach inst $spare_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            lappend used_outputs [$inst getName]/[[$iterm getMTerm] getName]
        }
    }
}
set scan_spares [lmap inst $spare_flops {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    $inst getName
}]
verdict [expr {![llength $used_outputs] && ![llength $scan_spares]}] spares:scan \
    "[llength $scan_spares] scan flops among the spares, [llength $used_outputs] outputs in use[first_few [concat $scan_spares $used_outputs]]"

# Spares are joined by routing, so reach is the Manhattan distance between cell centres,
# and every kind of spare cell must be within it: a group that legalization scattered
# leaves flops far from some of its gates. The straight distance to the nearest spare
# flop is printed beside it.
# A kind whose every spare is in use leaves every flop out of reach.
set places [dict create]
foreach kind $spare_kinds {
    dict set places $kind {}
}
foreach inst $spare_cells {
    dict lappend places [[$inst getMaster] getName] [centre [$inst getBBox]]
}
set points [lmap inst $spare_flops {centre [$inst getBBox]}]
set farthest 0.0
set farthest_straight 0.0
set farthest_name ""
set farthest_kind ""
foreach inst $flops {
    lassign [centre [$inst getBBox]] x y
    dict for {kind kind_places} $places {
        set nearest inf
        foreach point $kind_places {
            lassign $point px py
            set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_name [$inst getName]
            set farthest_kind $kind
        }
    }
    set nearest_straight inf
    foreach point $points {
        lassign $point px py
        set nearest_straight [expr {min($nearest_straight, hypot($x - $px, $y - $py))}]
    }
    set farthest_straight [expr {max($farthest_straight, $nearest_straight)}]
}
verdict [expr {[llength $flops] && [llength $points] && $farthest <= [um $target_reach]}] spares:reach \
    [format "%d flops, %d kinds of spare cell, farthest %s um Manhattan from a %s (%s um straight from a spare flop), %s" \
    [llength $flops] [dict size $places] [microns $farthest] $farthest_kind [microns $farthest_straight] $farthest_name]

# PLACEMENT AND PINS
if {$level eq "partition"} {
    lassign [partition_throat $block $core] throat_lx throat_ux
    check_partition_pins $block $die $throat_lx $throat_ux $target_pin_layers $target_supply_layer

    # The port registers stand in the band behind the throat, under its density limit.
    lassign [throat_density $block $core $throat_lx $throat_ux [um $::throat_depth]] throat_cells throat_fill
    verdict [expr {$throat_cells > 0 && $throat_fill <= $::throat_density}] throat:density \
        [format "%d cells fill %.1f%% of the port register band, at most %d%%" $throat_cells $throat_fill $::throat_density]
} else {
    set partitions [top_partitions $block $die $target_orientations $target_corners]
    if {![dict size $partitions]} {
        puts "check_final: $level $faults faults"
        exit 1
    }
    foreach {row west east} {south u_part0 u_part1 north u_part2 u_part3} {
        set gap [expr {[[[dict get $partitions $east] getBBox] xMin] - [[[dict get $partitions $west] getBBox] xMax]}]
        verdict [expr {$gap > 0 && $gap <= [um $target_channel]}] channel:$row "[microns $gap] um between $west and $east"
    }
    check_throats $partitions $die $target_orientations
    check_top_pins $block $die $partitions
    check_pin_buffers $block $target_pin_buffer $target_pin_reach $target_clock_pins $target_pin_stub
}

puts "check_final: $level $faults faults"
if {$faults} {
    exit 1
}
