set ::faults 0
set ::verdict_width 22

proc verdict {ok name detail} {
    puts [format "%-5s %-${::verdict_width}s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::faults
    }
}

proc note {name detail} {
    puts [format "%-5s %-${::verdict_width}s %s" NOTE $name $detail]
}

# GEOMETRY
proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

proc um {value} {
    expr {round($value * $::dbu)}
}

proc pin_box {bterm} {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return $box
        }
    }
    return {}
}

# PARTITION PINS
# The throat spans the gap between the SRAMs on the core's north edge.
proc partition_throat {block core} {
    set north_macros [lsort -integer -index 1 [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[$box yMax] != [$core yMax]} continue
        list $inst [$box xMin] [$box xMax]
    }]]
    list [lindex $north_macros 0 2] [lindex $north_macros end 1]
}

# Cells of the port register band behind the throat, fill and decap aside: the count and
# their share of the band's area, in percent.
proc throat_density {block core throat_lx throat_ux depth} {
    set band [list $throat_lx [expr {[$core yMax] - $depth}] $throat_ux [$core yMax]]
    set count 0
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [string match sg13g2_fill_* [$master getName]]
            || [string match sg13g2_decap_* [$master getName]]} {
            continue
        }
        if {[inside {*}[centre [$inst getBBox]] $band]} {
            incr count
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    lassign $band x0 y0 x1 y1
    list $count [expr {100.0 * $area / (double($x1 - $x0) * ($y1 - $y0))}]
}

# Every signal pin on the north edge inside the throat, on Metal2 or Metal4, the clock mid-throat.
proc check_partition_pins {block die throat_lx throat_ux pin_layers supply_layer} {
    set astray {}
    set clock_x ""
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                set layer [[$shape getTechLayer] getName]
                set inside [expr {$throat_lx ne "" && [$shape yMax] == [$die yMax]
                    && [$shape xMin] >= $throat_lx && [$shape xMax] <= $throat_ux}]
                if {!$inside || $layer ni $pin_layers} {
                    lappend astray [$bterm getName]
                }
                if {[$bterm getName] eq "core_clk"} {
                    set clock_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                }
            }
        }
    }
    verdict [expr {![llength $astray]}] pins:sides "[llength $astray] outside the throat or off Metal2 and Metal4 [lrange $astray 0 3]"
    if {$throat_lx eq "" || $throat_ux eq ""} {
        verdict 0 pins:clock "no throat, since no SRAM lies on the core's north edge"
    } else {
        set throat_middle [expr {($throat_lx + $throat_ux) / 2}]
        verdict [expr {$clock_x ne "" && abs($clock_x - $throat_middle) <= 0.05 * ($throat_ux - $throat_lx)}] pins:clock \
            "core_clk at [expr {$clock_x eq "" ? "none" : [microns $clock_x]}], throat middle [microns $throat_middle]"
    }
    set supply_layers {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            foreach bpin [$bterm getBPins] {
                foreach shape [$bpin getBoxes] {
                    lappend supply_layers [[$shape getTechLayer] getName]
                }
            }
        }
    }
    verdict [expr {[lsort -unique $supply_layers] eq $supply_layer}] pins:supply "on [lsort -unique $supply_layers]"
}

# TOP PARTITIONS
# The four partitions by name, or an empty dict after a FAIL when any is missing.
proc top_partitions {block die target_orientations target_corners} {
    set partitions [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] eq "BLOCK"} {
            dict set partitions [$inst getName] $inst
        }
    }
    set names [lsort [dict keys $partitions]]
    verdict [expr {$names eq {u_part0 u_part1 u_part2 u_part3}}] partitions:names "$names"
    if {$names ne {u_part0 u_part1 u_part2 u_part3}} {
        return {}
    }
    foreach {name orientation} $target_orientations {
        set inst [dict get $partitions $name]
        set box [$inst getBBox]
        lassign [dict get $target_corners $name] row column
        set on_row [expr {$row eq "south" ? [$box yMin] == [$die yMin] : [$box yMax] == [$die yMax]}]
        set on_column [expr {$column eq "west" ? [$box xMax] < [$die xCenter] : [$box xMin] > [$die xCenter]}]
        set fixed [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}]
        verdict [expr {[$inst getOrient] eq $orientation && $on_row && $on_column && $fixed}] partitions:$name \
            "[$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]] [$inst getPlacementStatus], $row $column $orientation wanted"
    }
    return $partitions
}

# Every partition's signal pins lie on its edge that faces the spine.
proc check_throats {partitions die target_orientations} {
    foreach {name orientation} $target_orientations {
        set inst [dict get $partitions $name]
        set box [$inst getBBox]
        set spine_edge [expr {[$box yMin] == [$die yMin] ? [$box yMax] : [$box yMin]}]
        set far 0
        set pins 0
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
                continue
            }
            incr pins
            if {abs([lindex [centre [$iterm getBBox]] 1] - $spine_edge) > [um 2.0]} {
                incr far
            }
        }
        verdict [expr {$pins > 0 && !$far}] throat:$name "$far of $pins signal pins off the spine edge"
    }
}

# TOP PINS
# The west and east pins lie on the spine's stretch of their edge, the north and south
# pins on the centre channel's, and the core clock at the southwest corner.
proc check_top_pins {block die partitions} {
    set sw [[dict get $partitions u_part0] getBBox]
    set se [[dict get $partitions u_part1] getBBox]
    set nw [[dict get $partitions u_part2] getBBox]
    set spine_low [$sw yMax]
    set spine_high [$nw yMin]
    set edges [dict create \
        left [list [$die xMin] $spine_low [$die xMin] $spine_high] \
        right [list [$die xMax] $spine_low [$die xMax] $spine_high] \
        top [list [$sw xMax] [$die yMax] [$se xMin] [$die yMax]] \
        bottom [list [$sw xMax] [$die yMin] [$se xMin] [$die yMin]]]
    set side_layers [dict create left $::pin_hor_layers right $::pin_hor_layers \
        top $::pin_ver_layers bottom $::pin_ver_layers]
    set sided [dict create]
    foreach {side patterns} $::pin_sides {
        set wrong {}
        set count 0
        lassign [dict get $edges $side] x0 y0 x1 y1
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            set matched 0
            foreach pattern $patterns {
                if {[string match [string map {[ \\[ ] \\]} $pattern] $name]} {
                    set matched 1
                }
            }
            if {!$matched || [dict exists $sided $name]} {
                continue
            }
            dict set sided $name 1
            incr count
            set box [pin_box $bterm]
            if {$box eq ""} {
                lappend wrong $name
                continue
            }
            lassign [centre $box] x y
            if {$side in {left right}} {
                set on_edge [expr {([$box xMin] == $x0 || [$box xMax] == $x0) && $y >= $y0 && $y <= $y1}]
            } else {
                set on_edge [expr {([$box yMin] == $y0 || [$box yMax] == $y0) && $x >= $x0 && $x <= $x1}]
            }
            if {!$on_edge || [[$box getTechLayer] getName] ni [dict get $side_layers $side]} {
                lappend wrong $name
            }
        }
        verdict [expr {$count > 0 && ![llength $wrong]}] pins:$side \
            "$count pins, [llength $wrong] off their stretch or layer [lrange $wrong 0 2]"
    }
    set clock [$block findBTerm $::clock_pin]
    set box [expr {$clock eq "NULL" ? "" : [pin_box $clock]}]
    if {$box eq ""} {
        verdict 0 pins:clock "$::clock_pin not placed"
    } else {
        dict set sided $::clock_pin 1
        lassign [centre $box] x y
        verdict [expr {[$box yMin] == [$die yMin] && $x < [$sw xMin]}] pins:clock \
            "$::clock_pin at [microns $x] [microns $y], in the west margin on the south edge wanted"
    }
    set unsided {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $sided [$bterm getName]]} {
            lappend unsided [$bterm getName]
        }
    }
    verdict [expr {![llength $unsided]}] pins:sides "[llength $unsided] ports with no side [lrange $unsided 0 2]"
}

# Length of a routed wire in database units, from its path points.
proc wire_length {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set previous ""
    for {set step 0} {$step < 1000000} {incr step} {
        set op [$decoder next]
        if {$op == 12} {
            return $length
        }
        if {$op <= 3} {
            set previous ""
        } elseif {$op == 4 || $op == 5} {
            set point [lrange [expr {$op == 4 ? [$decoder getPoint] : [$decoder getPoint_ext]}] 0 1]
            if {$previous ne ""} {
                incr length [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
            }
            set previous $point
        }
    }
    error "wire_length: no end of the wire after $step steps"
}

# PIN BUFFERS
# Every signal input's only load and every signal output's only driver is a fixed buffer
# of the given cell within reach of the pin, by Manhattan distance from the pin's centre
# to the cell's. A clock pin's only load is its tree's root buffer, in the same reach.
# Given a stub limit, each pin's routed wire must be no longer.
proc check_pin_buffers {block cell reach clock_pins {stub_limit ""}} {
    set counts [dict create input 0 output 0 clock 0]
    set wrong [dict create input {} output {} clock {}]
    set farthest [dict create input 0 output 0 clock 0]
    set longest 0
    set longest_pin ""
    set unrouted {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set name [$bterm getName]
        set kind [expr {$name in $clock_pins ? "clock" : [string tolower [$bterm getIoType]]}]
        dict incr counts $kind
        set net [$bterm getNet]
        set box [pin_box $bterm]
        if {$net eq "NULL" || $box eq "" || [llength [$net getBTerms]] != 1 || [llength [$net getITerms]] != 1} {
            dict lappend wrong $kind "$name (not a single buffer)"
            continue
        }
        set iterm [lindex [$net getITerms] 0]
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set direction_ok [expr {$kind eq "output" ? [$iterm isOutputSignal] : [$iterm isInputSignal]}]
        if {$kind ne "clock" && $master ne $cell || ![string match sg13g2_buf_* $master] || !$direction_ok} {
            dict lappend wrong $kind "$name ($master)"
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            dict lappend wrong $kind "$name ([$inst getName] not fixed)"
            continue
        }
        lassign [centre $box] px py
        lassign [centre [$inst getBBox]] bx by
        set distance [expr {abs($px - $bx) + abs($py - $by)}]
        if {$distance > [dict get $farthest $kind]} {
            dict set farthest $kind $distance
        }
        if {$distance > [um $reach]} {
            dict lappend wrong $kind [format "%s (%.2f um)" $name [microns $distance]]
        }
        if {$kind eq "clock"} {
            note pins:clock:$name [format "root %s %s at %.2f %.2f um, %.2f um from its pin" \
                [$inst getName] $master [microns $bx] [microns $by] [microns $distance]]
        }
        if {$stub_limit ne ""} {
            set wire [$net getWire]
            if {$wire eq "NULL"} {
                lappend unrouted $name
            } elseif {[wire_length $wire] > $longest} {
                set longest [wire_length $wire]
                set longest_pin $name
            }
        }
    }
    foreach kind {input output clock} {
        set faults [dict get $wrong $kind]
        verdict [expr {[dict get $counts $kind] > 0 && ![llength $faults]}] pins:buffers:$kind \
            [format "%d pins, farthest buffer %.2f um, at most %.1f um; %d wrong %s" [dict get $counts $kind] \
                [microns [dict get $farthest $kind]] $reach [llength $faults] [lrange $faults 0 2]]
    }
    if {$stub_limit ne ""} {
        verdict [expr {![llength $unrouted] && $longest <= [um $stub_limit]}] pins:stubs \
            [format "longest routed pin wire %.2f um (%s), at most %.1f um; %d unrouted %s" \
                [microns $longest] $longest_pin $stub_limit [llength $unrouted] [lrange $unrouted 0 2]]
    }
}

# SCAN CHAINS
proc is_buffer {inst} {
    string match sg13g2_buf_* [[$inst getMaster] getName]
}

# The next scan input or output port behind a net, through buffer trees.
proc next_stop {net out_port} {
    set nets [list $net]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {$net eq [$out_port getNet]} {
            return [list port $out_port]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SCD"} {
                return [list flop $inst]
            }
            if {[is_buffer $inst]} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

# Length and last flop of the chain from scan_in[chain] to scan_out[chain], and what stops
# it, if anything.
proc trace_chain {block chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        return [list 0 "" "chain $chain has no ports"]
    }
    set net [$in_port getNet]
    set length 0
    set last ""
    set seen [dict create]
    while {1} {
        lassign [next_stop $net $out_port] kind stop
        if {$kind eq "port"} {
            break
        }
        if {$kind eq "" || [dict exists $seen $stop]} {
            return [list $length $last "chain $chain stops after $length flops"]
        }
        dict set seen $stop 1
        set last $stop
        incr length
        set net [[$stop findITerm Q] getNet]
    }
    foreach pattern $::sync_first_stages {
        if {$last ne "" && [string match $pattern [$last getName]]} {
            return [list $length $last "chain $chain ends on [$last getName]"]
        }
    }
    return [list $length $last ""]
}
