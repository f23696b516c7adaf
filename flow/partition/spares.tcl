# SPARE GROUPS
# Gates and the flop of a group take their inputs from the group's own tie cells, so no
# tie drives more than the fanout limit. The gates and ties are kept from the repairs.
# The flop is left free, because the tree builder stops at a flop it may not touch.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc spare_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "spares: no cell $name"
    }
    return $master
}

proc inside_macro {x y} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set halo [expr {round($::macro_halo * [[ord::get_db_block] getDbUnitsPerMicron])}]
        if {$x > [$box xMin] - $halo && $x < [$box xMax] + $halo
            && $y > [$box yMin] - $halo && $y < [$box yMax] + $halo} {
            return 1
        }
    }
    return 0
}

proc add_spare_group {index x y} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set low [odb::dbNet_create $block spare${index}_low]
    set high [odb::dbNet_create $block spare${index}_high]
    set low_tie [odb::dbInst_create $block [spare_master sg13g2_tielo] spare${index}_tielo]
    set high_tie [odb::dbInst_create $block [spare_master sg13g2_tiehi] spare${index}_tiehi]
    [$low_tie findITerm L_LO] connect $low
    [$high_tie findITerm L_HI] connect $high
    set cells [list $low_tie $high_tie]
    foreach name $::spare_gates {
        set master [spare_master $name]
        set gate [odb::dbInst_create $block $master spare${index}_[regsub {^sg13g2_} $name {}]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
                [$gate findITerm [$mterm getName]] connect $low
            }
        }
        lappend cells $gate
    }
    set flop [odb::dbInst_create $block [spare_master $::spare_flop] spare${index}_flop]
    [$flop findITerm D] connect $high
    [$flop findITerm RESET_B] connect $high
    [$flop findITerm CLK] connect [$block findNet core_clk]
    lappend cells $flop

    # a small cluster around the grid point, legalized with the rest
    set offset 0
    foreach cell $cells {
        $cell setLocation [expr {$x + $offset}] $y
        $cell setPlacementStatus PLACED
        incr offset [[$cell getMaster] getWidth]
    }
    return $flop
}

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Flops farther than the reach from the nearest spare cell of some kind, with that
# distance, by cell centers. A group scattered by legalization shows here.
proc flops_out_of_reach {} {
    set block [ord::get_db_block]
    set reach [expr {round($::spare_reach * [$block getDbUnitsPerMicron])}]
    set places [dict create]
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match spare* [$inst getName]] && ![string match sg13g2_tie* $name]} {
            dict lappend places $name [inst_center $inst]
        }
    }
    set far {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"
            || [string match spare* [$inst getName]]} {
            continue
        }
        lassign [inst_center $inst] x y
        set worst 0
        dict for {kind points} $places {
            set nearest inf
            foreach point $points {
                lassign $point px py
                set nearest [expr {min($nearest, abs($x - $px) + abs($y - $py))}]
            }
            set worst [expr {max($worst, $nearest)}]
        }
        if {$worst > $reach} {
            lappend far [list $inst $worst]
        }
    }
    return $far
}

set spare_flops {}
set index 0
set pitch_x [expr {round($::spare_pitch_x * $dbu)}]
set pitch_y [expr {round($::spare_pitch_y * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $pitch_x))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch_y))}]
for {set row 0} {$row < $rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        set x [expr {[$core xMin] + round(($column + 0.5) * [$core dx] / $columns)}]
        set y [expr {[$core yMin] + round(($row + 0.5) * [$core dy] / $rows)}]
        if {[inside_macro $x $y]} {
            continue
        }
        lappend spare_flops [add_spare_group $index $x $y]
        incr index
    }
}

# Legalizing moves a group that fell on a crowded spot, so reach is checked on legal
# places. Flops beyond it get a group of their own, the farthest first.
detailed_placement
while {[llength [set far [flops_out_of_reach]]]} {
    set farthest [lindex [lsort -real -decreasing -index 1 $far] 0 0]
    lassign [inst_center $farthest] x y
    lappend spare_flops [add_spare_group $index $x $y]
    incr index
    detailed_placement
}

set spare_names [lmap cell [get_cells spare*] {get_full_name $cell}]
set_dont_touch [get_cells [lsearch -all -inline -not -glob $spare_names *_flop]]
set_dont_touch [get_nets {spare*_low spare*_high}]
puts "spares: $index groups, [llength $spare_names] cells"
