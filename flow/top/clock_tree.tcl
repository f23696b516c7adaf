source flow/top/design.tcl

# LEGAL PLACEMENT
# Wide nets get their buffer trees, and every cell goes on the rows before the trunk
# buffers look for their places.
estimate_parasitics -placement
repair_design
detailed_placement

# PLACES OF THE TREE
# The core_clk pin sits at the southwest corner. The trunk runs north in the west margin
# to the middle of the spine and east along it to the centre of the die. From there the H
# runs west and east to the throat centres, and its four legs end halfway between the
# spine's middle and each partition's clock pin.
set die [$block getDieArea]
set spine_low [[outline u_part0] yMax]
set spine_high [[outline u_part2] yMin]
set spine_middle [expr {($spine_low + $spine_high) / 2}]
set centre_x [expr {[$die xMax] / 2}]
proc middle {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set root [middle [[$block findBTerm $::clock_pin] getBBox]]
set partition_pins [dict create]
foreach name {u_part0 u_part1 u_part2 u_part3} {
    dict set partition_pins $name [middle [[[$block findInst $name] findITerm $::clock_pin] getBBox]]
}
lassign [dict get $partition_pins u_part0] west_x
lassign [dict get $partition_pins u_part1] east_x

# Points one step apart along a path of corners {x y}, ending on its last corner.
proc along {corners} {
    set length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
        set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil($length / ($::trunk_step * $::dbu))))}]
    set points {}
    for {set i 1} {$i <= $count} {incr i} {
        set remaining [expr {$length * $i / double($count)}]
        foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
            lassign $from x0 y0
            lassign $to x1 y1
            set segment [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {$remaining <= $segment || $to eq [lindex $corners end]} {
                set share [expr {$segment ? min(1.0, $remaining / double($segment)) : 0}]
                lappend points [list [expr {round($x0 + ($x1 - $x0) * $share)}] \
                    [expr {round($y0 + ($y1 - $y0) * $share)}]]
                break
            }
            set remaining [expr {$remaining - $segment}]
        }
    }
    return $points
}

# A chain of trunk buffers at the given points, driven from a net; returns the last net.
set trunk_cells {}
proc chain {name input points} {
    set master [[ord::get_db] findMaster $::trunk_buffer]
    set net $input
    set index 0
    foreach point $points {
        set buffer [odb::dbInst_create $::block $master ${name}_buffer$index]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block ${name}_$index]
        $net setSigType CLOCK
        [$buffer findITerm X] connect $net
        lassign $point x y
        set width [$master getWidth]
        set height [$master getHeight]
        $buffer setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
        $buffer setPlacementStatus PLACED
        lappend ::trunk_cells $buffer
        incr index
    }
    return $net
}

# Each clock pin drives only its root buffer beside the pin; the tree hangs from its output.
proc root_net {port} {
    set root [$::block findInst clock_root_$port]
    if {$root eq "NULL"} {
        error "clock tree: $port has no root buffer at its pin"
    }
    [$root findITerm X] getNet
}

# SINKS
# The link registers of a partition and their clock gates go on the leg that feeds the
# partition, the other registers of the top on the leg of their quarter of the spine.
set clock_net [root_net $::clock_pin]
set sinks [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    set name [string map {\\ ""} [$inst getName]]
    set leg ""
    if {[dict exists $partition_pins $name]} {
        set leg $name
    }
    foreach {partition patterns} $::link_units {
        foreach pattern $patterns {
            if {$leg eq "" && [string match $pattern $name]} {
                set leg $partition
            }
        }
    }
    if {$leg eq ""} {
        lassign [middle [$inst getBBox]] x y
        set west [expr {$x < $centre_x}]
        set south [expr {$y < $spine_middle}]
        set leg [dict get {11 u_part0 01 u_part1 10 u_part2 00 u_part3} $west$south]
    }
    dict lappend sinks $leg $iterm
}

# TRUNK AND H
$clock_net setSigType CLOCK
set trunk_x [lindex $root 0]
set centre [list $centre_x $spine_middle]
set trunk [chain clock_trunk $clock_net [along [list $root [list $trunk_x $spine_middle] $centre]]]
set west_arm [chain clock_h_west $trunk [along [list $centre [list $west_x $spine_middle]]]]
set east_arm [chain clock_h_east $trunk [along [list $centre [list $east_x $spine_middle]]]]
# Each leg node feeds its partition's pin through a buffer beside the pin, and the top's
# registers of that leg through a leg buffer, so the two branches can be timed apart.
set leg_nets {}
set branches {}
foreach name {u_part0 u_part1 u_part2 u_part3} {
    lassign [dict get $partition_pins $name] x y
    set arm [expr {$x < $centre_x ? $west_arm : $east_arm}]
    set suffix [string range $name 2 end]
    set node_y [expr {($spine_middle + $y) / 2}]
    set node [chain clock_node_$suffix $arm [list [list $x $node_y]]]
    set pin_side [expr {$y < $spine_middle ? 1 : -1}]
    set to_partition [chain clock_pin_$suffix $node \
        [list [list $x [expr {$y + $pin_side * round($::pin_buffer_gap * $dbu)}]]]]
    set to_registers [chain clock_leg_$suffix $node [list [list $x $node_y]]]
    foreach iterm [dict get $sinks $name] {
        $iterm disconnect
        if {[[$iterm getInst] getName] eq $name} {
            $iterm connect $to_partition
        } else {
            $iterm connect $to_registers
        }
    }
    lappend leg_nets [$to_registers getName]
    lappend branches $name [$to_partition getName] [$to_registers getName]
    puts "clock leg $name: [expr {[llength [dict get $sinks $name]] - 1}] sinks of the top"
}
puts "clock trunk and H: [llength $trunk_cells] buffers of $::trunk_buffer"

# The trunk goes on the rows with the rest, and stays where it is from then on.
detailed_placement
foreach buffer $trunk_cells {
    $buffer setPlacementStatus FIRM
}

# LEAF TREES
# The trees behind the clock gates come first, so that the legs are balanced against
# the time behind each gate.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "clock gates: [llength $gated_nets]"
clock_tree_synthesis -clk_nets $gated_nets -sink_clustering_size $::leaf_cluster
clock_tree_synthesis -clk_nets [concat $leg_nets [list [[root_net reg_clk] getName]]] \
    -sink_clustering_size $::leaf_cluster -max_skew $::leaf_max_skew

# LEG BALANCE
# The legs' trees differ in depth, and a partition's registers lie behind its pin by the
# latency that its timing view gives. Every branch gets delay cells ahead of its buffer
# until its registers' mean arrival meets that of the latest branch.
set ::clock_tree_built 1
read_constraints $env(SDC)
set_layout_rc

# Latency from the partition's clock pin to the middle of its registers' window, as its
# timing view gives the earliest and the latest of them against the slew at the pin. The
# window holds the SRAM clocks that the partition runs early, so the top's registers are
# set in its middle rather than at its end.
proc view_table {text group kind slew} {
    set start [string first "timing_type : ${kind}_clock_tree_path;" $group]
    if {$start < 0} {
        error "clock tree: the partition view gives $::clock_pin no $kind clock tree latency"
    }
    regexp {cell_rise\((\w+)\)\s*\{\s*values\("([^"]+)"} [string range $group $start end] -> template values
    set values [split $values ,]
    if {[llength $values] == 1} {
        return [lindex $values 0]
    }
    set start [string first "lu_table_template($template)" $text]
    regexp {index_1\("([^"]+)"} [string range $text $start [expr {$start + 400}]] -> slews
    set slews [split $slews ,]
    for {set i 1} {$i < [llength $slews] - 1 && $slew > [lindex $slews $i]} {incr i} {}
    set low [lindex $slews [expr {$i - 1}]]
    set high [lindex $slews $i]
    set share [expr {($slew - $low) / ($high - $low)}]
    expr {[lindex $values [expr {$i - 1}]] + $share * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}
}

proc partition_latency {liberty slew} {
    set channel [open $liberty]
    set text [read $channel]
    close $channel
    set start [string first "pin(\"$::clock_pin\")" $text]
    set group [string range $text $start [string first "pin(" $text [expr {$start + 1}]]]
    set earliest [view_table $text $group min $slew]
    set latest [view_table $text $group max $slew]
    puts [format "partition view: registers %.3f to %.3f ns behind the clock pin at %.3f ns slew" \
        $earliest $latest $slew]
    expr {($earliest + $latest) / 2}
}

proc branch_sinks {net_name} {
    set pins {}
    set nets [list [$::block findNet $net_name]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {$master eq $::scan_flop || $master eq "ppc_partition"} {
                lappend pins [$inst getName]/[[$iterm getMTerm] getName]
            } else {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            }
        }
    }
    return $pins
}

proc mean_arrival {pins offset} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins] + $offset}
}

estimate_parasitics -placement
set branch_pins [dict create]
foreach {name to_partition to_registers} $branches {
    set slew [get_property [get_pins $name/$::clock_pin] slew_max_rise]
    set view_latency [partition_latency $env(PARTITION_LIB) $slew]
    dict set branch_pins $to_partition [list [branch_sinks $to_partition] $view_latency]
    dict set branch_pins $to_registers [list [branch_sinks $to_registers] 0.0]
}
# The target is the latest branch as built. A delay cell that overshoots it is swapped for
# the next smaller one, and the smallest is kept only where it brings the branch nearer.
proc branch_arrival {net} {
    estimate_parasitics -placement
    mean_arrival {*}[dict get $::branch_pins $net]
}

proc remove_pad {pad} {
    set input [[$pad findITerm A] getNet]
    set output [[$pad findITerm X] getNet]
    foreach iterm [$output getITerms] {
        if {[$iterm getInst] ne $pad} {
            $iterm disconnect
            $iterm connect $input
        }
    }
    odb::dbInst_destroy $pad
    odb::dbNet_destroy $output
}

estimate_parasitics -placement
set arrivals [dict map {net entry} $branch_pins {mean_arrival {*}$entry}]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
puts [format "leg balance: target %.3f ns, %s" $target \
    [join [dict values [dict map {net arrival} $arrivals {format "%s %.3f" $net $arrival}]] ", "]]
proc add_pad {driver cell} {
    lassign [middle [$driver getBBox]] x y
    set pad [insert_buffer -buffer_cell $cell -load_pins [list [$driver getName]/A] \
        -location [list [microns $x] [microns $y]] -buffer_name clock_pad_buffer -net_name clock_pad]
    if {[catch {get_full_name $pad} pad_name]} {
        set pad_name [$pad getName]
    }
    # A branch is timed with its cells where they will stay, since a delay cell moved
    # far by legalization changes its branch by tens of picoseconds.
    detailed_placement
    return [$::block findInst $pad_name]
}

# The four partition branches mirror one another, so the first one's delay cells are
# copied to the other three, which keeps them equal after routing too.
set cell_names [dict keys $::balance_cells]
set pin_pads {}
set pin_pads_known 0
foreach net [dict keys $branch_pins] {
    set arrival [dict get $arrivals $net]
    set driver ""
    foreach iterm [[$block findNet $net] getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    set pin_branch [string match clock_pin_* $net]
    if {$pin_branch && $pin_pads_known} {
        foreach cell $pin_pads {
            lappend trunk_cells [add_pad $driver $cell]
        }
        puts [format "leg balance: %s %d delay cells as the first partition branch, %.3f ns" $net \
            [llength $pin_pads] [branch_arrival $net]]
        continue
    }
    set chosen {}
    while {$target - $arrival > $::balance_tolerance && [llength $chosen] < $::balance_most_cells} {
        set choice [expr {[llength $cell_names] - 1}]
        foreach {cell delay} $::balance_cells {
            if {$delay <= $target - $arrival} {
                set choice [lsearch $cell_names $cell]
                break
            }
        }
        set pad [add_pad $driver [lindex $cell_names $choice]]
        set next [branch_arrival $net]
        while {$next - $target > $::balance_tolerance && $choice < [llength $cell_names] - 1} {
            incr choice
            $pad swapMaster [[ord::get_db] findMaster [lindex $cell_names $choice]]
            set next [branch_arrival $net]
        }
        if {$next - $target > $::balance_tolerance && $next - $target >= $target - $arrival} {
            remove_pad $pad
            break
        }
        lappend trunk_cells $pad
        lappend chosen [lindex $cell_names $choice]
        set arrival $next
    }
    if {$pin_branch} {
        set pin_pads $chosen
        set pin_pads_known 1
    }
    puts [format "leg balance: %s %d delay cells, %.3f ns" $net [llength $chosen] [branch_arrival $net]]
}

set_dont_touch [get_cells [lmap buffer $trunk_cells {$buffer getName}]]
detailed_placement
foreach buffer $trunk_cells {
    $buffer setPlacementStatus FIRM
}
check_placement -verbose
global_connect

# REPORTS
estimate_parasitics -placement
set reports [file dirname $env(RESULT)]/reports
file mkdir $reports
report_clock_latency -include_internal_latency > $reports/clock_tree_latency.rpt
report_clock_skew -include_internal_latency > $reports/clock_tree_skew.rpt
report_clock_latency -include_internal_latency
report_clock_skew -include_internal_latency

# Latest arrival at each leg's register clock pins and at its partition pin.
foreach name {u_part0 u_part1 u_part2 u_part3} {
    set pin_arrival [get_property [get_pins $name/$::clock_pin] arrival_max_rise]
    puts [format "clock leg %s: partition pin at %.3f ns" $name $pin_arrival]
}
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} \
    > $reports/clock_tree_setup.rpt
report_checks -path_delay min -sort_by_slack -group_path_count 20 > $reports/clock_tree_hold.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

check_supply_pins
write_db $env(RESULT)
write_def [file rootname $env(RESULT)].def
