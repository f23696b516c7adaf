source flow/top/design.tcl

proc snap_up {value step} { expr {(($value + $step - 1) / $step) * $step} }
proc snap_down {value step} { expr {($value / $step) * $step} }
# Flops count at the size of their scan twin, which replaces them in the next stage.
set scan_master [[ord::get_db] findMaster $::scan_flop]
proc cell_area {instances} {
    set area 0.0
    foreach inst $instances {
        set master [$inst getMaster]
        if {[$master getName] eq $::plain_flop} {
            set master $::scan_master
        }
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# PARTITIONS
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        lappend partitions [$inst getName]
    }
}
set planned [lsort [lmap {name row column orientation} $::partition_plan {set name}]]
if {[lsort $partitions] ne $planned} {
    error "floorplan: the netlist holds the partitions {$partitions}, the plan {$planned}"
}
set master [[$block findInst u_part0] getMaster]
set partition_width [$master getWidth]
set partition_height [$master getHeight]

# SPINE UNITS
# Registers keep their RTL names after synthesis, so each unit starts from its registers,
# found by module instance. Names are matched without the escapes of bus bits, and a
# pattern that matches nothing stops the run. The link units are taken first, so that the
# receive FIFOs of a link leave the east end's patterns.
set units [concat [lmap {name patterns} $::link_units {list ${name}_link $patterns}] \
    [lmap {name patterns} $::spine_units {list $name $patterns}]]
set claimed [dict create]
foreach unit $units {
    lassign $unit name patterns
    set region [odb::dbRegion_create $block $name]
    set group [odb::dbGroup_create $region $name]
    foreach pattern $patterns {
        set matched 0
        foreach inst [$block getInsts] {
            set inst_name [string map {\\ ""} [$inst getName]]
            if {![dict exists $claimed $inst_name] && [string match $pattern $inst_name]} {
                dict set claimed $inst_name 1
                $group addInst $inst
                incr matched
            }
        }
        if {$matched == 0} {
            error "floorplan: unit pattern $pattern matches no instance"
        }
    }
}

# The placer keeps every cell outside a region out of all regions, so the unnamed logic
# between the registers joins the unit that holds most of the cells it shares nets with,
# round by round outward from the registers. Wide nets (clock, reset, scan enable) do not
# count. What joins no unit stays free for the gaps, margins and channels.
set wide_net 16
for {set round 0} {$round < 50} {incr round} {
    set joins {}
    foreach inst [$block getInsts] {
        if {[$inst getGroup] ne "NULL" || [[$inst getMaster] getType] eq "BLOCK"} {
            continue
        }
        set votes [dict create]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > $wide_net} {
                continue
            }
            foreach other [$net getITerms] {
                set group [[$other getInst] getGroup]
                if {$group ne "NULL"} {
                    dict incr votes [$group getName]
                }
            }
        }
        if {[dict size $votes]} {
            set ranked [lsort -stride 2 -index 1 -integer -decreasing $votes]
            lappend joins $inst [lindex $ranked 0]
        }
    }
    if {![llength $joins]} {
        break
    }
    foreach {inst name} $joins {
        [$block findGroup $name] addInst $inst
    }
}
set free_cells {}
foreach inst [$block getInsts] {
    if {[$inst getGroup] eq "NULL" && [[$inst getMaster] getType] ne "BLOCK"} {
        lappend free_cells $inst
    }
}
set free_area [cell_area $free_cells]
puts [format "units grown in %d rounds, %.0f um2 of cells left free" $round [expr {$free_area / $dbu / $dbu}]]

# SITE
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::site]
    if {$found ne "NULL"} {
        set core_site $found
    }
}
set site_width [$core_site getWidth]
set row_height [$core_site getHeight]

# DIE
# Two partition columns with the west margin, the centre channel and the east margin,
# and two partition rows with the spine between them. Partition corners sit on the
# site grid, so rows and the Metal1 to Metal5 tracks of both levels line up.
set margin [snap_up [expr {round($::margin * $dbu)}] $site_width]
set west_x $margin
set east_x [snap_down [expr {$west_x + $partition_width + round($::channel_limit * $dbu)}] $site_width]
set channel [expr {$east_x - $west_x - $partition_width}]
set die_width [snap_up [expr {$east_x + $partition_width + $margin}] $site_width]

# The spine is at least its planned height and as tall as its units need: the west, middle
# and east units span it, the link units of a north and a south partition share a column,
# and together they may fill spine_use of its length at region_fill.
set unit_area [dict create]
foreach unit $units {
    set name [lindex $unit 0]
    dict set unit_area $name [cell_area [[$block findGroup $name] getInsts]]
}
set spanning [expr {[dict get $unit_area west] + [dict get $unit_area middle] + [dict get $unit_area east] \
    + 2 * max([dict get $unit_area u_part0_link], [dict get $unit_area u_part2_link]) \
    + 2 * max([dict get $unit_area u_part1_link], [dict get $unit_area u_part3_link])}]
set needed [expr {$spanning / ($::region_fill * $::spine_use * $die_width)}]
set spine [expr {int(ceil(max($::spine_height * $dbu, $needed) / $row_height)) * $row_height}]
set slot_height [snap_up $partition_height $row_height]
set die_height [expr {2 * $slot_height + $spine}]
set spine_bottom $slot_height
set spine_top [expr {$slot_height + $spine}]
set die [list 0 0 [microns $die_width] [microns $die_height]]
initialize_floorplan -die_area $die -core_area $die -site $::site
puts [format "die %.2f x %.2f um, partition %.2f x %.2f um, channel %.2f um, spine %.2f um" \
    [microns $die_width] [microns $die_height] [microns $partition_width] \
    [microns $partition_height] [microns $channel] [microns $spine]]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, 0.48 um across and 0.42 um along the rows,
# and the upper layers as in the partitions.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_top_routing_layers

# PARTITION PLACEMENT
# The north row is mirrored about x, so every port throat faces the spine.
set north_y [expr {$die_height - $partition_height}]
foreach {name row column orientation} $::partition_plan {
    set x [expr {$column eq "west" ? $west_x : $east_x}]
    set y [expr {$row eq "south" ? 0 : $north_y}]
    place_macro -macro_name $name -location [list [microns $x] [microns $y]] \
        -orientation $orientation -exact
    [$block findInst $name] setPlacementStatus LOCKED
}

# Rows stop one row short of the partitions, so no Metal1 rail lies on their obstructions.
cut_rows -halo_width_x 1.0 -halo_width_y [microns $row_height]

# The centre channel and the east margin beside the partitions keep no rows. Their Metal1
# rails would join the supply trunks through via stacks at every row, which close Metal2 to
# Metal5 across the trunks, and the register port and test signals run north and south
# through the channel. The west margin keeps its rows for the clock trunk. The channel
# keeps a few rows at the north and south edges for the port buffers of the register port
# and test pins; the grid joins those rows to the trunks through narrow stacks alone.
set channel_low [expr {$west_x + $partition_width}]
set east_margin [expr {$east_x + $partition_width}]
set island [expr {$::island_rows * $row_height}]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set in_channel [expr {[$box xMin] >= $channel_low && [$box xMax] <= $east_x}]
    set at_edge [expr {[$box yMax] <= $island || [$box yMin] >= $die_height - $island}]
    if {([$box yMin] < $spine_bottom || [$box yMax] > $spine_top)
        && ($in_channel && !$at_edge || [$box xMin] >= $east_margin)} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "rows removed beside the partitions: $removed"

# The west margin keeps its rows beside the partitions for the clock trunk alone; the
# placer leaves it to that, since its trunks leave Metal2 and Metal4 no room either.
foreach {y_low y_high} [list 0 $spine_bottom $spine_top $die_height] {
    [odb::dbBlockage_create $block 0 $y_low $west_x $y_high] setSoft
}

# Where the centre trunks cross the spine, rails would join them through a wall of via
# stacks at every row, which closes Metal2 to Metal5 to the register port and test buses
# that come down the channel. The spine's rows therefore stop at the channel's sides.
set split 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] < $spine_bottom || [$box yMax] > $spine_top
        || [$box xMax] <= $channel_low || [$box xMin] >= $east_x} {
        continue
    }
    if {[$box xMin] >= $channel_low && [$box xMax] <= $east_x} {
        odb::dbRow_destroy $row
        incr split
        continue
    }
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    set y [$box yMin]
    set x_low [$box xMin]
    set x_high [$box xMax]
    odb::dbRow_destroy $row
    if {$x_low < $channel_low} {
        odb::dbRow_create $block ${name}_west $site $x_low $y $orient HORIZONTAL \
            [expr {($channel_low - $x_low) / $site_width}] $site_width
    }
    if {$x_high > $east_x} {
        odb::dbRow_create $block ${name}_east $site $east_x $y $orient HORIZONTAL \
            [expr {($x_high - $east_x) / $site_width}] $site_width
    }
    incr split
}
puts "spine rows cut at the centre channel: $split"

# PORT THROATS
# Found from the partition's own signal pins, so a new abstract moves the regions with it.
proc throat_centre {name} {
    set low {}
    set high {}
    foreach iterm [[$::block findInst $name] getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set box [$iterm getBBox]
        if {$low eq "" || [$box xMin] < $low} {
            set low [$box xMin]
        }
        if {$high eq "" || [$box xMax] > $high} {
            set high [$box xMax]
        }
    }
    return [expr {($low + $high) / 2}]
}

# SPINE REGIONS
# Each unit's region is as wide as region_fill of it takes, and no narrower than its
# least width.
proc unit_width {name least height} {
    expr {max($least, round([dict get $::unit_area $name] / $height / $::region_fill))}
}
proc unit_region {name x_low y_low x_high y_high} {
    odb::dbBox_create [$::block findRegion $name] $x_low $y_low $x_high $y_high
    puts [format "region %s: %d instances, %.0f um2 in %.0f x %.0f um at %.0f %.0f" $name \
        [llength [[$::block findGroup $name] getInsts]] \
        [expr {[dict get $::unit_area $name] / $::dbu / $::dbu}] \
        [microns [expr {$x_high - $x_low}]] [microns [expr {$y_high - $y_low}]] \
        [microns $x_low] [microns $y_low]]
}

# Intake and load at the west end, drain and call merge at the east end, and the
# estimator, register file and register-port bridge at the middle, under the north
# channel that brings the register port in.
set end_width [expr {round($::end_width * $dbu)}]
set west_high [unit_width west $end_width $spine]
set east_low [expr {$die_width - [unit_width east $end_width $spine]}]
set middle_width [unit_width middle [expr {round($::middle_width * $dbu)}] $spine]
set middle_low [expr {($die_width - $middle_width) / 2}]
set middle_high [expr {$middle_low + $middle_width}]
unit_region west 0 $spine_bottom $west_high $spine_top
unit_region east $east_low $spine_bottom $die_width $spine_top
unit_region middle $middle_low $spine_bottom $middle_high $spine_top

# Each partition's link unit sits in the spine half next to its throat, centred on it as
# far as the end and middle units leave room.
set spine_middle [expr {($spine_bottom + $spine_top) / 2}]
set columns [dict create west [list $west_high $middle_low] east [list $middle_high $east_low]]
foreach {name row column orientation} $::partition_plan {
    lassign [dict get $columns $column] low high
    set width [unit_width ${name}_link 0 [expr {$spine / 2}]]
    if {$width > $high - $low} {
        error "floorplan: the link unit of $name needs [microns $width] um, the spine leaves [microns [expr {$high - $low}]]"
    }
    set x_low [expr {min(max([throat_centre $name] - $width / 2, $low), $high - $width)}]
    set y_low [expr {$row eq "south" ? $spine_bottom : $spine_middle}]
    set y_high [expr {$row eq "south" ? $spine_middle : $spine_top}]
    unit_region ${name}_link $x_low $y_low [expr {$x_low + $width}] $y_high
}

write_db $env(RESULT)
