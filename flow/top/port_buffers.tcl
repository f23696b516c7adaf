source flow/top/design.tcl

# PORT BUFFERS
# Every signal input drives one buffer beside its pin and nothing else, and every signal
# output is driven by one buffer beside its pin. A clock pin drives its tree's root buffer
# there instead. The buffers are placed here, on free sites nearest their pins, and fixed,
# so the placer and the repairs never move them away.
set die [$block getDieArea]
set reach [expr {round($::pin_buffer_reach * $dbu)}]

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc pin_centre {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [centre $box]
        }
    }
    error "port buffers: [$bterm getName] has no pin shape"
}
proc plain_name {name} {
    string map {[ _ ] "" \\ ""} $name
}

# FREE SITES
# Each row keeps its taken stretches; hard blockages and placed cells count as taken.
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list $row [$box xMin] [$box yMin] [$box xMax] [$box yMax] [[$row getSite] getWidth]]
}
set taken [dict create]
proc take {row_index low high} {
    dict lappend ::taken $row_index [list $low $high]
}
proc take_box {box} {
    set index 0
    foreach entry $::rows {
        lassign $entry row x0 y0 x1 y1
        if {[$box yMin] < $y1 && [$box yMax] > $y0} {
            take $index [$box xMin] [$box xMax]
        }
        incr index
    }
}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && [[$inst getMaster] getType] ne "BLOCK"} {
        take_box [$inst getBBox]
    }
}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        take_box [$blockage getBBox]
    }
}

# The free site of a row nearest to x for a cell of the given width, or "" if none.
proc nearest_site {index x width} {
    lassign [lindex $::rows $index] row x0 y0 x1 y1 site
    set spans [lsort -integer -index 0 [expr {[dict exists $::taken $index] ? [dict get $::taken $index] : {}}]]
    set best ""
    set gap_low $x0
    foreach span [concat $spans [list [list $x1 $x1]]] {
        lassign $span low high
        set gap_high $low
        set first [expr {$x0 + (($gap_low - $x0 + $site - 1) / $site) * $site}]
        set last [expr {$x0 + (($gap_high - $width - $x0) / $site) * $site}]
        if {$last >= $first} {
            set want [expr {$x - $width / 2}]
            set snapped [expr {$x0 + round(double($want - $x0) / $site) * $site}]
            set candidate [expr {min(max($snapped, $first), $last)}]
            if {$best eq "" || abs($candidate + $width / 2 - $x) < abs($best + $width / 2 - $x)} {
                set best $candidate
            }
        }
        set gap_low [expr {max($gap_low, $high)}]
    }
    return $best
}

# Places a cell on the free site nearest a pin, by the distance from the pin's centre to
# the cell's centre, and fixes it there.
proc place_at_pin {inst bterm} {
    lassign [pin_centre $bterm] px py
    set master [$inst getMaster]
    set width [$master getWidth]
    set best ""
    set index 0
    foreach entry $::rows {
        lassign $entry row x0 y0 x1 y1
        set cy [expr {($y0 + $y1) / 2}]
        if {abs($cy - $py) <= $::reach} {
            set x [nearest_site $index $px $width]
            if {$x ne ""} {
                set distance [expr {abs($x + $width / 2 - $px) + abs($cy - $py)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $index $x]
                }
            }
        }
        incr index
    }
    if {$best eq ""} {
        error "port buffers: no free site within $::pin_buffer_reach um of [$bterm getName]"
    }
    lassign $best distance index x
    lassign [lindex $::rows $index] row x0 y0
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y0
    $inst setPlacementStatus FIRM
    take $index $x [expr {$x + $width}]
    return $distance
}

# PORTS
# Clocks first, since their root buffers are the widest.
set clocks {}
set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set net [$bterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" || [$bterm getName] in [list $::clock_pin reg_clk]} {
        lappend clocks $bterm
    } elseif {[$bterm getIoType] eq "INPUT"} {
        lappend inputs $bterm
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs $bterm
    } else {
        error "port buffers: [$bterm getName] is neither input nor output"
    }
}

# A new buffer between a pin's net and the rest of it. For an input the pin keeps the net
# and the buffer drives the loads; for an output the buffer drives the pin's net and its
# input takes the old driver and loads.
proc split_port {bterm master_name name} {
    set block $::block
    set master [[ord::get_db] findMaster $master_name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block [plain_name [$bterm getName]]]
        $bterm connect $net
    }
    set inner [odb::dbNet_create $block ${name}_net]
    $inner setSigType [$net getSigType]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $inner
    }
    set buffer [odb::dbInst_create $block $master $name]
    if {[$bterm getIoType] eq "OUTPUT"} {
        [$buffer findITerm A] connect $inner
        [$buffer findITerm X] connect $net
    } else {
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    }
    return $buffer
}

set report {}
foreach bterm $clocks {
    set buffer [split_port $bterm $::clock_root_buffer clock_root_[plain_name [$bterm getName]]]
    [[$buffer findITerm X] getNet] setSigType CLOCK
    [$bterm getNet] setSigType CLOCK
    set distance [place_at_pin $buffer $bterm]
    lassign [centre [$buffer getBBox]] x y
    lappend report [format "clock root %s: %s at %.2f %.2f um, %.2f um from its pin" \
        [$bterm getName] $::clock_root_buffer [microns $x] [microns $y] [microns $distance]]
}
# SIGNAL PIN BUFFERS
# Slots are the rows' free stretches cut into buffer widths. Pins and slots are matched so
# that the farthest buffer lies as near its pin as any matching allows, and pins of one
# edge then trade slots while that shortens their stubs and keeps the farthest.
set signal_pins [concat $inputs $outputs]
set buffers [dict create]
set counts [dict create input 0 output 0]
foreach bterm $signal_pins {
    set buffer [split_port $bterm $::pin_buffer port_buffer_[plain_name [$bterm getName]]]
    dict set buffers [$bterm getName] $buffer
    dict incr counts [string tolower [$bterm getIoType]]
}
set width [[[ord::get_db] findMaster $::pin_buffer] getWidth]
set slots [dict create]
set candidates [dict create]
set index 0
foreach entry $rows {
    lassign $entry row x0 y0 x1 y1 site
    set cy [expr {($y0 + $y1) / 2}]
    set near {}
    foreach bterm $signal_pins {
        lassign [pin_centre $bterm] px py
        if {abs($cy - $py) <= $reach && $px >= $x0 - $reach && $px <= $x1 + $reach} {
            lappend near [list [$bterm getName] $px [expr {abs($cy - $py)}]]
        }
    }
    if {[llength $near]} {
        set spans [lsort -integer -index 0 [expr {[dict exists $taken $index] ? [dict get $taken $index] : {}}]]
        set gap_low $x0
        foreach span [concat $spans [list [list $x1 $x1]]] {
            lassign $span low high
            set x [expr {$x0 + (($gap_low - $x0 + $site - 1) / $site) * $site}]
            while {$x + $width <= $low} {
                set key $index:$x
                foreach pin $near {
                    lassign $pin name px dy
                    set distance [expr {abs($x + $width / 2 - $px) + $dy}]
                    if {$distance <= $reach} {
                        dict set slots $key [list $index $x]
                        dict lappend candidates $name [list $distance $key]
                    }
                }
                incr x $width
            }
            set gap_low [expr {max($gap_low, $high)}]
        }
    }
    incr index
}
foreach bterm $signal_pins {
    set name [$bterm getName]
    if {![dict exists $candidates $name]} {
        error "port buffers: no free site within $::pin_buffer_reach um of $name"
    }
    dict set candidates $name [lsort -integer -index 0 [dict get $candidates $name]]
}

# Kuhn's augmenting paths over the pin-to-slot pairs no farther than a limit.
proc augment {name limit} {
    foreach candidate [dict get $::candidates $name] {
        lassign $candidate distance key
        if {$distance > $limit} {
            break
        }
        if {[dict exists $::visited $key]} {
            continue
        }
        dict set ::visited $key 1
        if {![dict exists $::owner $key] || [augment [dict get $::owner $key] $limit]} {
            dict set ::owner $key $name
            dict set ::assigned $name $key
            return 1
        }
    }
    return 0
}
proc match_all {limit} {
    set ::owner [dict create]
    set ::assigned [dict create]
    foreach name [dict keys $::candidates] {
        set ::visited [dict create]
        if {![augment $name $limit]} {
            return 0
        }
    }
    return 1
}
set limits [lsort -integer -unique [lmap candidate [concat {*}[dict values $candidates]] {lindex $candidate 0}]]
set low 0
set high [expr {[llength $limits] - 1}]
if {![match_all [lindex $limits $high]]} {
    error "port buffers: the free sites within $::pin_buffer_reach um cannot hold a buffer for every pin"
}
while {$low < $high} {
    set middle [expr {($low + $high) / 2}]
    if {[match_all [lindex $limits $middle]]} {
        set high $middle
    } else {
        set low [expr {$middle + 1}]
    }
}
set limit [lindex $limits $low]
match_all $limit

set pin_places [dict create]
foreach bterm $signal_pins {
    dict set pin_places [$bterm getName] [pin_centre $bterm]
}
proc slot_distance {name key} {
    lassign [dict get $::pin_places $name] px py
    lassign [dict get $::slots $key] index x
    lassign [lindex $::rows $index] row x0 y0 x1 y1
    expr {abs($x + $::width / 2 - $px) + abs(($y0 + $y1) / 2 - $py)}
}
set names [dict keys $assigned]
set neighbours [dict create]
foreach first $names {
    lassign [dict get $pin_places $first] x1 y1
    foreach second $names {
        lassign [dict get $pin_places $second] x2 y2
        if {$first ne $second && abs($x1 - $x2) + abs($y1 - $y2) <= 2 * $limit} {
            dict lappend neighbours $first $second
        }
    }
}
for {set pass 0} {$pass < 20} {incr pass} {
    set swaps 0
    set used [dict create]
    dict for {name key} $assigned {
        dict set used $key $name
    }
    foreach name $names {
        set key [dict get $assigned $name]
        foreach candidate [dict get $candidates $name] {
            lassign $candidate distance free
            if {$distance >= [slot_distance $name $key]} {
                break
            }
            if {![dict exists $used $free]} {
                dict unset used $key
                dict set used $free $name
                dict set assigned $name $free
                incr swaps
                break
            }
        }
    }
    foreach first $names {
        if {![dict exists $neighbours $first]} {
            continue
        }
        foreach second [dict get $neighbours $first] {
            set first_key [dict get $assigned $first]
            set second_key [dict get $assigned $second]
            set crossed_first [slot_distance $first $second_key]
            set crossed_second [slot_distance $second $first_key]
            if {$crossed_first > $limit || $crossed_second > $limit} {
                continue
            }
            if {$crossed_first + $crossed_second < [slot_distance $first $first_key] + [slot_distance $second $second_key]} {
                dict set assigned $first $second_key
                dict set assigned $second $first_key
                incr swaps
            }
        }
    }
    if {!$swaps} {
        break
    }
}

set farthest 0
set farthest_pin ""
set total 0
dict for {name key} $assigned {
    lassign [dict get $slots $key] index x
    lassign [lindex $rows $index] row x0 y0
    set buffer [dict get $buffers $name]
    $buffer setOrient [$row getOrient]
    $buffer setLocation $x $y0
    $buffer setPlacementStatus FIRM
    set distance [slot_distance $name $key]
    set total [expr {$total + $distance}]
    if {$distance > $farthest} {
        set farthest $distance
        set farthest_pin $name
    }
}
foreach line $report {
    puts $line
}
puts [format "port buffers: %d inputs and %d outputs on %s, farthest %.2f um from its pin (%s), mean %.2f um, %d passes of trades" \
    [dict get $counts input] [dict get $counts output] $::pin_buffer [microns $farthest] $farthest_pin \
    [microns [expr {$total / double([dict size $assigned])}]] $pass]

# The placer keeps the rest of the logic out of the channel's rows at the edges, which
# hold the buffers of the register port and test pins.
set channel_low [[outline u_part0] xMax]
set channel_high [[outline u_part1] xMin]
set island [expr {$::island_rows * [[[lindex [$block getRows] 0] getSite] getHeight]}]
foreach {y_low y_high} [list [$die yMin] [expr {[$die yMin] + $island}] [expr {[$die yMax] - $island}] [$die yMax]] {
    [odb::dbBlockage_create $block $channel_low $y_low $channel_high $y_high] setSoft
}

write_db $env(RESULT)
