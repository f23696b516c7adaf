source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/partition/settings.tcl
source scripts/checks_common.tcl
read_kit_lef
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    note keep-out:cells "cells not on rows yet, judged after detailed placement"
}

lassign [partition_throat $block $core] throat_lx throat_ux
lassign [throat_density $block $core $throat_lx $throat_ux [um $::throat_depth]] throat_cells throat_fill
verdict [expr {$throat_cells > 0 && $throat_fill <= $target_throat_density}] keep-out:throat \
    [format "%d cells fill %.1f%% of the port register band, at most %d%%" $throat_cells $throat_fill $target_throat_density]

# PINS
check_partition_pins $block $die $throat_lx $throat_ux $target_pin_layers $::pin_strap_layer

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
set scan_flops [lmap cell $cells {
    if {[[$cell getMaster] getName] eq $::scan_flop} { set cell } else { continue }
}]
set chained 0
set lengths {}
set chain_faults {}
for {set chain 0} {$chain < $target_chains} {incr chain} {
    lassign [trace_chain $block $chain] length last fault
    if {$fault ne ""} {
        lappend chain_faults $fault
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
