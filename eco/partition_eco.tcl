source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/route_settings.tcl
source flow/partition/corners.tcl

# QUALITY OF A CALL WITHOUT INTENSITY
# From release 1.2 a call whose intensity field is zero gets quality 0. The quality bits
# of the call word already share one kill term, missing OR force_zero, so the ECO widens
# that term to missing OR force_zero OR (intensity == 0) with spare gates, on the final
# 1.1 database: wires and vias change, cells do not.
read_corner_liberty
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports
set target_reach 150.0

proc fail {message} {
    error "partition eco: $message"
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc microns {value} {
    format %.2f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    return $nets
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    fail "net [$net getName] has no driving cell"
}

# CALL WORD REGISTER
# Bits 7:0 take the intensity a0 and bits 13:8 the quality q in the same cycle.
proc call_word_bit {bit} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "u_record.call_data\[$bit\]" $name] == 0 && [$inst findITerm D] ne "NULL"} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        fail "call word bit $bit matches [llength $found] flops"
    }
    return [lindex $found 0]
}

set intensity {}
for {set bit 0} {$bit < 8} {incr bit} {
    lappend intensity [[[call_word_bit $bit] findITerm D] getNet]
}
set quality_drivers {}
for {set bit 8} {$bit < 14} {incr bit} {
    lappend quality_drivers [driver_of [[[call_word_bit $bit] findITerm D] getNet]]
}

# The kill term is the one net that feeds every quality driver and is driven by a cell
# that reads the force_zero register.
set force_zero ""
foreach inst [$block getInsts] {
    if {[string match "u_basecall.force_zero*" [$inst getName]] && [$inst findITerm Q] ne "NULL"} {
        set force_zero [[$inst findITerm Q] getNet]
    }
}
if {$force_zero eq ""} {
    fail "no force_zero register"
}
set shared [input_nets [lindex $quality_drivers 0]]
foreach driver [lrange $quality_drivers 1 end] {
    set inputs [input_nets $driver]
    set shared [lmap net $shared {
        if {$net ni $inputs} continue
        set net
    }]
}
set kill_gate ""
foreach net $shared {
    set gate [driver_of $net]
    if {$force_zero in [input_nets $gate]} {
        set kill_gate $gate
    }
}
if {$kill_gate eq ""} {
    fail "no shared kill term of the quality bits reads force_zero"
}
set kill_pin ""
foreach iterm [$kill_gate getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq $force_zero} {
        set kill_pin $iterm
    }
}
puts "partition eco: kill term [$kill_gate getName] ([[$kill_gate getMaster] getName]),\
    force_zero on pin [[$kill_pin getMTerm] getName]"

# SPARE GROUPS AND REACH
# A group is spare<N>_<kind> with its own tie cells. Reach is the Manhattan distance
# between cell centres from every flop to the nearest unused spare of each kind, as the
# final check measures it.
set groups [dict create]
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^spare(\d+)_(.+)$} $name -> index kind]} {
        dict set groups $index $kind $inst
    } elseif {[$master findMTerm CLK] ne "NULL" && [$master findMTerm GCLK] eq "NULL"
              && ([$master findMTerm Q] ne "NULL" || [$master findMTerm Q_N] ne "NULL")} {
        lappend flops $inst
    }
}
set kinds {nand2_2 nor2_2 inv_2 mux2_1 flop}
dict for {index cells} $groups {
    foreach kind [concat $kinds tielo tiehi] {
        if {![dict exists $cells $kind]} {
            fail "spare group $index has no $kind"
        }
    }
}

# For each flop and kind, the groups by distance, so that the reach with some groups'
# cells in use is the first unused entry of each list.
set nearest [dict create]
foreach kind $kinds {
    set lists {}
    foreach flop $flops {
        lassign [centre $flop] x y
        set row {}
        dict for {index cells} $groups {
            lassign [centre [dict get $cells $kind]] sx sy
            lappend row [list [expr {abs($x - $sx) + abs($y - $sy)}] $index]
        }
        lappend lists [lsort -integer -index 0 $row]
    }
    dict set nearest $kind $lists
}

# used: a dictionary of kind to the groups whose cell of that kind is taken
proc reach {kind used} {
    set taken [expr {[dict exists $used $kind] ? [dict get $used $kind] : {}}]
    set farthest 0
    foreach row [dict get $::nearest $kind] {
        foreach entry $row {
            lassign $entry distance index
            if {$index ni $taken} {
                set farthest [expr {max($farthest, $distance)}]
                break
            }
        }
    }
    return $farthest
}

set used [dict create]
set reach_before {}
foreach kind $kinds {
    lappend reach_before $kind [microns [reach $kind $used]]
}
puts "partition eco: reach before, by kind: $reach_before"

# Three groups serve the change. The first gives four gates, the second three and the
# third two. Each is the nearest group to the intensity register whose cells, once taken,
# leave every flop within reach of an unused spare of each kind; failing that, the
# nearest, and the miss is reported.
set anchor_x 0
set anchor_y 0
foreach net $intensity {
    lassign [centre [driver_of $net]] x y
    incr anchor_x $x
    incr anchor_y $y
}
set anchor_x [expr {$anchor_x / 8}]
set anchor_y [expr {$anchor_y / 8}]
set order {}
dict for {index cells} $groups {
    lassign [centre [dict get $cells mux2_1]] x y
    lappend order [list [expr {abs($x - $anchor_x) + abs($y - $anchor_y)}] $index]
}
set order [lsort -integer -index 0 $order]

set roles {{nor2_2 mux2_1 nand2_2 inv_2} {nor2_2 mux2_1 nand2_2} {nor2_2 mux2_1}}
set chosen {}
set choice_log {}
foreach role $roles {
    set pick ""
    foreach entry $order {
        set index [lindex $entry 1]
        if {$index in $chosen} {
            continue
        }
        set trial $used
        foreach kind $role {
            dict lappend trial $kind $index
        }
        set worst 0
        foreach kind $role {
            set worst [expr {max($worst, [reach $kind $trial])}]
        }
        if {$pick eq ""} {
            set pick [list $index $worst]
        }
        if {$worst <= round($target_reach * $dbu)} {
            set pick [list $index $worst]
            break
        }
        lappend choice_log "group $index refused, reach [microns $worst] um with its [join $role {, }] taken"
    }
    lassign $pick index worst
    lappend chosen $index
    foreach kind $role {
        dict lappend used $kind $index
    }
    puts "partition eco: group $index for [join $role {, }], reach [microns $worst] um"
}
foreach line $choice_log {
    puts "partition eco: $line"
}
set reach_after {}
foreach kind $kinds {
    lappend reach_after $kind [microns [reach $kind $used]]
}
puts "partition eco: reach after, by kind: $reach_after"

# CONNECTIONS
# zero01 = nor(a0[0], a0[1])            first group
# zero23 = nor(a0[2], a0[3])            second group
# zero45 = nor(a0[4], a0[5])            third group
# any67  = a0[7] ? 1 : a0[6]            first group, mux
# any03  = nand(zero01, zero23)         first group
# any0367 = any03 ? 1 : any67           second group, mux
# none0367 = not any0367                first group
# any    = nand(zero45, none0367)       second group
# kill   = any ? force_zero : 1         third group, mux: force_zero OR (a0 == 0)
lassign $chosen first second third
proc spare {index kind} {
    dict get $::groups $index $kind
}
proc high {index} {
    [[spare $index tiehi] findITerm L_HI] getNet
}

proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        fail "cannot create net $name"
    }
    return $net
}

set touched {}
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        fail "[$inst getName] has no pin $pin"
    }
    # Spares, their ties and tie nets are kept from the repairs, so the hold is lifted
    # for the change alone.
    set held [list $inst [$inst isDoNotTouch] $net [$net isDoNotTouch]]
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend held $old [$old isDoNotTouch]
    }
    foreach {object keep} $held {
        $object setDoNotTouch 0
    }
    if {$old ne "NULL"} {
        lappend ::touched $old
        $iterm disconnect
    }
    $iterm connect $net
    foreach {object keep} $held {
        $object setDoNotTouch $keep
    }
    lappend ::touched $net
}

lassign $intensity a0 a1 a2 a3 a4 a5 a6 a7
set zero01 [new_net eco_quality_zero01]
set zero23 [new_net eco_quality_zero23]
set zero45 [new_net eco_quality_zero45]
set any67 [new_net eco_quality_any67]
set any03 [new_net eco_quality_any03]
set any0367 [new_net eco_quality_any0367]
set none0367 [new_net eco_quality_none0367]
set any [new_net eco_quality_any]
set kill [new_net eco_quality_kill]

foreach {inst pins} [list \
    [spare $first nor2_2] [list A $a0 B $a1 Y $zero01] \
    [spare $second nor2_2] [list A $a2 B $a3 Y $zero23] \
    [spare $third nor2_2] [list A $a4 B $a5 Y $zero45] \
    [spare $first mux2_1] [list A0 $a6 A1 [high $first] S $a7 X $any67] \
    [spare $first nand2_2] [list A $zero01 B $zero23 Y $any03] \
    [spare $second mux2_1] [list A0 $any67 A1 [high $second] S $any03 X $any0367] \
    [spare $first inv_2] [list A $any0367 Y $none0367] \
    [spare $second nand2_2] [list A $zero45 B $none0367 Y $any] \
    [spare $third mux2_1] [list A0 [high $third] A1 $force_zero S $any X $kill]] {
    dict for {pin net} $pins {
        join_pin $inst $pin $net
    }
    lassign [centre $inst] x y
    puts "partition eco: [$inst getName] at ([microns $x], [microns $y]) um"
}
join_pin $kill_gate [[$kill_pin getMTerm] getName] $kill

# SPARE USE REPORT
set channel [open $reports/eco_spares.txt w]
puts $channel "group kind instance x_um y_um distance_um_to_logic"
foreach inst [list [spare $first nor2_2] [spare $first mux2_1] [spare $first nand2_2] [spare $first inv_2] \
                  [spare $second nor2_2] [spare $second mux2_1] [spare $second nand2_2] \
                  [spare $third nor2_2] [spare $third mux2_1]] {
    regexp {^spare(\d+)_(.+)$} [$inst getName] -> index kind
    lassign [centre $inst] x y
    # distance to the nearest other cell on any of its nets
    set closest inf
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            set peer [$other getInst]
            if {$peer eq $inst || [string match spare$index* [$peer getName]]} {
                continue
            }
            lassign [centre $peer] px py
            set closest [expr {min($closest, abs($x - $px) + abs($y - $py))}]
        }
    }
    puts $channel "$index $kind [$inst getName] [microns $x] [microns $y] [microns $closest]"
}
puts $channel "reach_before $reach_before"
puts $channel "reach_after $reach_after"
foreach line $choice_log {
    puts $channel $line
}
close $channel

# ROUTING
# Only the nets whose pins changed lose their wires; the router then joins them again.
set touched [lsort -unique $touched]
global_route -start_incremental
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco_drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
set markers [route_markers]
lassign [wiring_faults] faults wiring
set rings [regexp -all -line {^Loop } $wiring]
puts "partition eco: [llength $touched] nets rewired, $markers markers, $faults wiring faults of which $rings are rings"
if {$markers > $rings || $faults > $rings} {
    fail "markers or open wiring left"
}
set antenna_nets [check_antennas -report_file $reports/eco_antennas.rpt]
puts "partition eco: $antenna_nets nets over the antenna ratio"
if {$antenna_nets ne "" && $antenna_nets > 0} {
    fail "antenna violations on the rewired nets"
}
set channel [open $reports/eco_nets.txt w]
foreach net $touched {
    puts $channel [$net getName]
}
close $channel

# RESULTS
# Written ahead of extraction, which drops the router's patches.
set final [file dirname $::env(RESULT)]
write_db $::env(RESULT)
write_def $final/ppc_partition.def
write_verilog $final/ppc_partition.v

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
write_spef $final/ppc_partition.spef
read_spef $final/ppc_partition.spef
report_corners $reports eco
foreach corner {slow fast} {
    report_checks -path_delay min_max -scenes $corner -through [get_nets eco_quality_*] \
        -group_path_count 20 -fields {fanout cap slew} > $reports/eco_paths_$corner.rpt
}
check_constrained $reports/eco_unconstrained.rpt
