# Holds the placed top and the flow's settings to the floorplan targets.
# Run in openroad with DEF (the placed top), PARTITION_LEF and the kit's LEF files in the environment.

source flow/common/kit.tcl
source flow/top/settings.tcl
source scripts/checks_common.tcl
read_kit_lef
read_lef $::env(PARTITION_LEF)
read_def $::env(DEF)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::verdict_width 26

# TARGETS
set target_margin 60.0
set target_channel 60.0
set target_spine 300.0
set target_trunk 25.0
set target_top_layer TopMetal1
set target_supply_layer TopMetal2
set target_orientations {u_part0 R0 u_part1 R0 u_part2 MX u_part3 MX}
set target_corners {u_part0 {south west} u_part1 {south east} u_part2 {north west} u_part3 {north east}}
# Pin buffers: the neighbours' assumed driver, and the reach of a short stub.
set target_pin_buffer sg13g2_buf_4
set target_pin_reach 25.0
set target_clock_pins {core_clk reg_clk}
# A unit's registers must centre within this reach of its place, about a fifth of the
# die's width. The east unit holds the four merge stages, 161 bits each, which the placer
# spreads toward the south and north link units of the east partitions: they centred
# 761 um from the east edge on the layout of 6436858 and 803 um on that of 28d9e2d.
set unit_reach 850.0

# SETTINGS
set planned [concat {*}[lmap {name row column orientation} $::partition_plan {list $name $orientation}]]
verdict [expr {$::margin >= $target_margin}] settings:margin "$::margin um"
verdict [expr {$::channel_limit <= $target_channel}] settings:channel "$::channel_limit um"
verdict [expr {$::spine_height >= $target_spine}] settings:spine "$::spine_height um at least"
verdict [expr {$::max_routing_layer eq $target_top_layer && $::supply_layer eq $target_supply_layer}] \
    settings:layers "signals to $::max_routing_layer, supply on $::supply_layer"
verdict [expr {$::trunk_width >= $target_trunk}] settings:trunk "$::trunk_width um a rail"
verdict [expr {$planned eq $target_orientations}] settings:orientations "$planned"
verdict [expr {$::pin_buffer eq $target_pin_buffer && $::pin_buffer_reach <= $target_pin_reach}] settings:pin_buffers \
    "$::pin_buffer within $::pin_buffer_reach um"

# PARTITIONS
set die [$block getDieArea]
set partitions [top_partitions $block $die $target_orientations $target_corners]
if {![dict size $partitions]} {
    puts "faults: $faults"
    exit 1
}

# DIE
set sw [[dict get $partitions u_part0] getBBox]
set se [[dict get $partitions u_part1] getBBox]
set nw [[dict get $partitions u_part2] getBBox]
set west_margin [expr {[$sw xMin] - [$die xMin]}]
set east_margin [expr {[$die xMax] - [$se xMax]}]
set channel [expr {[$se xMin] - [$sw xMax]}]
set spine [expr {[$nw yMin] - [$sw yMax]}]
verdict [expr {$west_margin >= [um $target_margin] && $east_margin >= [um $target_margin]}] die:margins \
    "west [microns $west_margin] um, east [microns $east_margin] um"
verdict [expr {$channel > 0 && $channel <= [um $target_channel]}] die:channel "[microns $channel] um"
verdict [expr {$spine >= [um [expr {$target_spine - 4}]]}] die:spine "[microns $spine] um"
verdict [expr {[$die dx] == $west_margin + [$sw getDX] + $channel + [$se getDX] + $east_margin}] die:width \
    "[microns [$die dx]] um, two partitions, channel and margins"
verdict [expr {[$die dy] == [$sw getDY] + $spine + [$nw getDY]}] die:height \
    "[microns [$die dy]] um, two partitions and the spine"

# THROATS
check_throats $partitions $die $target_orientations

# PINS
check_top_pins $block $die $partitions

# SUPPLY TRUNKS
# Each rail has a TopMetal1 trunk of the target width over most of the die height in the
# west margin, the centre channel and the east margin.
set zones [dict create \
    west [list [$die xMin] [$sw xMin]] channel [list [$sw xMax] [$se xMin]] east [list [$se xMax] [$die xMax]]]
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach zone {west channel east} {
        lassign [dict get $zones $zone] low high
        set widest 0
        if {$net ne "NULL"} {
            foreach swire [$net getSWires] {
                foreach wire [$swire getWires] {
                    if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} {
                        continue
                    }
                    if {[$wire xMin] >= $low && [$wire xMax] <= $high && [$wire getDY] >= 0.9 * [$die dy]} {
                        set widest [expr {max($widest, [$wire getDX])}]
                    }
                }
            }
        }
        verdict [expr {$widest >= [um $target_trunk]}] trunks:$net_name:$zone "[microns $widest] um wide"
    }
}

# TAPS
# Six supply pins a rail on TopMetal2, three on the north edge and three on the south,
# one over each trunk zone, each reaching the die edge where the chip grid joins it.
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    set north {}
    set south {}
    set stray 0
    if {$bterm ne "NULL"} {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set x [lindex [centre $box] 0]
                set zone ""
                dict for {name span} $zones {
                    if {$x >= [lindex $span 0] && $x <= [lindex $span 1]} {
                        set zone $name
                    }
                }
                if {[[$box getTechLayer] getName] ne $target_supply_layer || $zone eq ""} {
                    incr stray
                } elseif {[$box yMin] == [$die yMin] && [$box yMax] - [$die yMin] < [um 30]} {
                    lappend south $zone
                } elseif {[$box yMax] == [$die yMax] && [$die yMax] - [$box yMin] < [um 30]} {
                    lappend north $zone
                } else {
                    incr stray
                }
            }
        }
    }
    set each {channel east west}
    verdict [expr {[lsort $north] eq $each && [lsort $south] eq $each && !$stray}] taps:$net_name \
        "north over {$north}, south over {$south}, $stray elsewhere"
}

# SPINE UNITS
# The registers of each unit centre near their place: the ends, the middle, and each link
# unit in the spine half beside its partition's throat. A register belongs to the first
# unit whose pattern it matches, link units first, as in the floorplan.
set claimed [dict create]
proc centre_of {patterns} {
    set count 0
    set x 0.0
    set y 0.0
    foreach inst [$::block getInsts] {
        set name [string map {\\ ""} [$inst getName]]
        if {[dict exists $::claimed $name] || ![$inst isPlaced]} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                dict set ::claimed $name 1
                lassign [centre [$inst getBBox]] inst_x inst_y
                set x [expr {$x + $inst_x}]
                set y [expr {$y + $inst_y}]
                incr count
                break
            }
        }
    }
    if {!$count} {
        return {}
    }
    list [expr {$x / $count}] [expr {$y / $count}] $count
}
set reach [um $unit_reach]
set spine_low [$sw yMax]
set spine_high [$nw yMin]
set spine_half [expr {($spine_low + $spine_high) / 2}]
set places [dict create \
    west [list [$die xMin] $spine_low [expr {[$die xMin] + $reach}] $spine_high] \
    east [list [expr {[$die xMax] - $reach}] $spine_low [$die xMax] $spine_high] \
    middle [list [expr {[$die xCenter] - $reach}] $spine_low [expr {[$die xCenter] + $reach}] $spine_high]]
foreach {name row column orientation} $::partition_plan {
    set throat [lindex [centre [[dict get $partitions $name] getBBox]] 0]
    set y0 [expr {$row eq "south" ? $spine_low : $spine_half}]
    set y1 [expr {$row eq "south" ? $spine_half : $spine_high}]
    dict set places ${name}_link [list [expr {$throat - $reach}] $y0 [expr {$throat + $reach}] $y1]
}
set units [concat [lmap {name patterns} $::link_units {list ${name}_link $patterns}] \
    [lmap {name patterns} $::spine_units {list $name $patterns}]]
foreach unit $units {
    lassign $unit name patterns
    set found [centre_of $patterns]
    if {$found eq ""} {
        verdict 0 units:$name "no placed register matches"
        continue
    }
    lassign $found x y count
    verdict [inside $x $y [dict get $places $name]] units:$name \
        "$count registers centred at [microns $x] [microns $y]"
}

# SCAN CHAINS
# The top's own chains by clock port. The longest core_clk chain may exceed the partition
# chains, whose lengths the partition's stitch log gives, by a tenth at most, so that the
# top's chains do not set the shift time of every pattern.
set target_chains {core_clk 10 reg_clk 1}
set target_chain_excess 0.10
set counts [dict map {source chains} $::scan_chains {llength $chains}]
verdict [expr {$counts eq $target_chains}] settings:chains "$counts"

set partition_lengths {}
set log [open $::env(PARTITION_STITCH_LOG)]
foreach line [split [read $log] "\n"] {
    if {[regexp {^scan stitch: chain \d+ holds (\d+) flops} $line -> length]} {
        lappend partition_lengths $length
    }
}
close $log
set chain_faults {}
set core_lengths {}
dict for {source chains} $::scan_chains {
    foreach chain $chains {
        lassign [trace_chain $block $chain] length last fault
        if {$fault ne ""} {
            lappend chain_faults $fault
        }
        if {$source eq "core_clk"} {
            lappend core_lengths $length
        }
    }
}
verdict [expr {![llength $chain_faults] && [llength $core_lengths]}] scan:chains \
    "core_clk chains of [join $core_lengths {, }] flops [lrange $chain_faults 0 1]"
if {[llength $partition_lengths] && [llength $core_lengths]} {
    set longest [tcl::mathfunc::max {*}$core_lengths]
    set partition_longest [tcl::mathfunc::max {*}$partition_lengths]
    verdict [expr {$longest <= (1.0 + $target_chain_excess) * $partition_longest}] scan:balance \
        "longest core_clk chain $longest flops, partition chains $partition_longest"
} else {
    verdict 0 scan:balance "no chain lengths read"
}

# PLACEMENT
# Before legalization the placer's cells may still straddle a partition edge, so cells
# over a partition are judged once every cell stands on a row.
set row_origins [dict create]
foreach row [$block getRows] {
    dict set row_origins [lindex [$row getOrigin] 1] 1
}
set unplaced 0
set off_rows 0
set on_partition 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    if {![dict exists $row_origins [lindex [$inst getOrigin] 1]]} {
        incr off_rows
    }
    lassign [centre [$inst getBBox]] x y
    dict for {name partition} $partitions {
        set outline [$partition getBBox]
        if {[inside $x $y [list [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]]} {
            incr on_partition
        }
    }
}
verdict [expr {!$unplaced}] placement:placed "$unplaced cells not placed"
if {$off_rows} {
    note placement:partitions "$on_partition cells over a partition; cells not on rows yet, judged after detailed placement"
} else {
    verdict [expr {!$on_partition}] placement:partitions "$on_partition cells over a partition"
}

# PIN BUFFERS
check_pin_buffers $block $target_pin_buffer $target_pin_reach $target_clock_pins

puts "faults: $faults"
if {$faults} {
    exit 1
}
