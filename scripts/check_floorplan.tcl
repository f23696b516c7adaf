source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/partition/settings.tcl
read_kit_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set faults 0

proc verdict {ok name detail} {
    puts [format "%-5s %-22s %s" [expr {$ok ? "PASS" : "FAIL"}] $name $detail]
    if {!$ok} {
        incr ::faults
    }
}

proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc overlap {first second} {
    lassign $first ax0 ay0 ax1 ay1
    lassign $second bx0 by0 bx1 by1
    expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

proc microns {value} {
    format %.2f [expr {double($value) / $::dbu}]
}

# TARGETS
set target_utilization 0.52
set utilization_band {0.50 0.60}    ;# placed, with repair buffers and scan
set target_throat_density 65
set target_layers {Metal1 Metal5}
set target_pin_layers {Metal2 Metal4}
set target_chains 4
set target_macros {
    {*bank0_lo* south west MX}
    {*bank0_hi* south east MX}
    {*bank1_lo* north west R0}
    {*bank1_hi* north east R0}
}

# SETTINGS
verdict [expr {$::utilization == $target_utilization}] settings:utilization "$::utilization"
verdict [expr {$::throat_density <= $target_throat_density}] settings:throat "$::throat_density %"
verdict [expr {[list $::min_routing_layer $::max_routing_layer] eq $target_layers}] settings:layers \
    "$::min_routing_layer to $::max_routing_layer"
verdict [expr {$::scan_chains == $target_chains}] settings:chains "$::scan_chains"
verdict [expr {$::macro_halo > 0}] settings:halo "$::macro_halo um"

# UTILIZATION
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
        lappend cells $inst
    }
}
set utilization [expr {$used / $core_area}]
verdict [expr {$utilization >= [lindex $utilization_band 0] && $utilization <= [lindex $utilization_band 1]}] \
    utilization [format "%.3f of the core (target %.2f at the start)" $utilization $target_utilization]

# MACROS
set die [$block getDieArea]
set unplaced [llength [lsearch -all -inline -not [lmap inst $macros {$inst getPlacementStatus}] {[FL]*}]]
verdict [expr {[llength $macros] == [llength $target_macros] && !$unplaced}] macros:count \
    "[llength $macros] SRAMs, $unplaced not fixed"
foreach target $target_macros {
    lassign $target pattern edge end orientation
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        verdict 0 macros:$pattern "[llength $found] instances"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    set box [$inst getBBox]
    set on_edge [expr {$edge eq "south" ? [$box yMin] == [$core yMin] : [$box yMax] == [$core yMax]}]
    set middle [expr {([$box xMin] + [$box xMax]) / 2}]
    set on_end [expr {$end eq "west" ? $middle < [$core xCenter] : $middle > [$core xCenter]}]
    if {$edge eq "north"} {
        set on_end [expr {$on_end && ($end eq "west" ? [$box xMin] == [$core xMin] : [$box xMax] == [$core xMax])}]
    }
    set oriented [expr {[$inst getOrient] eq $orientation}]
    verdict [expr {$on_edge && $on_end && $oriented}] macros:[lindex $found 0] \
        "[$inst getOrient] at [microns [$box xMin]] [microns [$box yMin]], $edge $end $orientation wanted"
}
set overlaps 0
foreach first $macros {
    foreach second $macros {
        if {$first ne $second && [overlap [rect [$first getBBox]] [rect [$second getBBox]]]} {
            incr overlaps
        }
    }
}
verdict [expr {!$overlaps}] macros:overlap "$overlaps overlapping pairs"

# KEEP-OUTS
# No row and no cell within the halo of an SRAM, and the throat under its density limit.
set halo [expr {round($::macro_halo * $dbu)}]
set rows_in_halo 0
set cells_in_halo 0
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set legal 1
foreach cell $cells {
    if {![dict exists $row_origins [lindex [$cell getOrigin] 1]]} {
        set legal 0
        break
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    set keep_out [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    foreach row [$block getRows] {
        if {[overlap [rect [$row getBBox]] $keep_out]} {
            incr rows_in_halo
        }
    }
    foreach cell $cells {
        if {[$cell isPlaced] && [overlap [rect [$cell getBBox]] $keep_out]} {
            incr cells_in_halo
        }
    }
}
verdict [expr {!$rows_in_halo}] keep-out:rows "$rows_in_halo rows within [microns $halo] um of an SRAM"
# Before legalization the placer's cells may still straddle a halo edge, which only the
# rows and blockages above can be held to.
if {$legal} {
    verdict [expr {!$cells_in_halo}] keep-out:cells "$cells_in_halo cells within [microns $halo] um of an SRAM"
} else {
    puts [format "%-5s %-22s %s" NOTE keep-out:cells "cells not on rows yet, judged after detailed placement"]
}

set north_macros [lsort -integer -index 1 [lmap inst $macros {
    set box [$inst getBBox]
    if {[$box yMax] != [$core yMax]} continue
    list $inst [$box xMin] [$box xMax]
}]]
set throat_lx [lindex $north_macros 0 2]
set throat_ux [lindex $north_macros end 1]
set throat_limit ""
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] == [$core yMax] && [$box xMin] >= $throat_lx && [$box xMax] <= $throat_ux} {
        set throat_limit [$blockage getMaxDensity]
    }
}
verdict [expr {$throat_limit ne "" && $throat_limit > 0 && $throat_limit <= $target_throat_density}] \
    keep-out:throat "density limit '$throat_limit' % over the throat, [microns [expr {$throat_ux - $throat_lx}]] um wide"

# PINS
# Every signal pin on the north edge inside the throat, on Metal2 or Metal4, the clock mid-throat.
set astray {}
set clock_x ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach shape [$bpin getBoxes] {
            set layer [[$shape getTechLayer] getName]
            set inside [expr {[$shape yMax] == [$die yMax] && [$shape xMin] >= $throat_lx && [$shape xMax] <= $throat_ux}]
            if {!$inside || $layer ni $target_pin_layers} {
                lappend astray [$bterm getName]
            }
            if {[$bterm getName] eq "core_clk"} {
                set clock_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
            }
        }
    }
}
verdict [expr {![llength $astray]}] pins:sides "[llength $astray] outside the throat or off Metal2 and Metal4 [lrange $astray 0 3]"
set throat_middle [expr {($throat_lx + $throat_ux) / 2}]
verdict [expr {$clock_x ne "" && abs($clock_x - $throat_middle) <= 0.05 * ($throat_ux - $throat_lx)}] pins:clock \
    "core_clk at [expr {$clock_x eq "" ? "none" : [microns $clock_x]}], throat middle [microns $throat_middle]"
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
verdict [expr {[lsort -unique $supply_layers] eq $::pin_strap_layer}] pins:supply "on [lsort -unique $supply_layers]"

# ROUTING LAYERS
set max_level [[[ord::get_db_tech] findLayer [lindex $target_layers 1]] getRoutingLevel]
set high 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    foreach shape [$wire getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
            incr high
        }
    }
}
verdict [expr {!$high}] layers:signals "$high signal wire shapes above [lindex $target_layers 1]"

# SCAN CHAINS
# Each chain runs from its scan_in port through buffers and scan flops to its scan_out port.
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

set scan_flops [lmap cell $cells {
    if {[[$cell getMaster] getName] eq $::scan_flop} { set cell } else { continue }
}]
set chained 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        lappend chain_faults "chain $chain has no ports"
        continue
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
            lappend chain_faults "chain $chain stops after $length flops"
            break
        }
        dict set seen $stop 1
        set last $stop
        incr length
        set net [[$stop findITerm Q] getNet]
    }
    if {$last ne ""} {
        foreach pattern $::sync_first_stages {
            if {[string match $pattern [$last getName]]} {
                lappend chain_faults "chain $chain ends on [$last getName]"
            }
        }
    }
    incr chained $length
    lappend lengths $length
}
verdict [expr {![llength $chain_faults]}] scan:chains "$target_chains chains of [join $lengths {, }] flops [lrange $chain_faults 0 1]"
verdict [expr {$chained == [llength $scan_flops] && [llength $scan_flops]}] scan:coverage \
    "$chained of [llength $scan_flops] scan flops on a chain"
if {[llength $lengths]} {
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    verdict [expr {$spread <= 1}] scan:balance "lengths differ by $spread"
}

puts "check_floorplan: $faults faults"
if {$faults} {
    exit 1
}
