source flow/top/design.tcl

set reports [file dirname $env(RESULT)]/reports
file mkdir $reports

# DETAILED ROUTE
# Signals up to TopMetal1; TopMetal2 carries only the supply straps. The partitions'
# abstracts block every layer up to TopMetal1, so top signals pass beside them, never over.
detailed_route -output_drc $reports/detail_route_drc.rpt \
    -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
    -droute_time_limit $::route_time_limit

# WIRING CHECK
# A ring of wire through a pin is neither open nor short, so it is counted apart. Other
# markers and faults stop the stage.
set markers [route_markers]
lassign [wiring_faults] faults wiring
set rings [regexp -all -line {^Loop } $wiring]
puts "detailed route: $markers markers, $faults wiring faults of which $rings are rings"
check_antennas -report_file $reports/detail_route_antennas.rpt
if {$markers > $rings || $faults > $rings} {
    write_db [file rootname $env(RESULT)]_failed.odb
    error "detailed route: markers or faults of the wiring left"
}

# PARTITION CLOCK TRIM
# The four partition branches mirror one another, yet routing leaves their pins some tens
# of picoseconds apart, and the partition's own clock window leaves the top little of the
# skew limit. The last delay cell of each branch is resized, with its wires as routed,
# toward the branches' mean arrival, and only the nets of the resized cells are routed again.
proc pin_arrival {name} {
    extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules
    get_property [get_pins $name/$::clock_pin] arrival_max_rise
}

proc last_pad {name} {
    foreach iterm [[[[$::block findInst $name] findITerm $::clock_pin] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pin_buffer [$iterm getInst]
        }
    }
    foreach iterm [[[$pin_buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set pad [$iterm getInst]
        }
    }
    expr {[string match clock_pad* [$pad getName]] ? $pad : ""}
}

# The delay cells are fixed, so a larger one is freed for legalization, which would
# otherwise leave it over its neighbour.
proc resize {inst master_name} {
    $inst setDoNotTouch 0
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    $inst setDoNotTouch 1
    $inst setPlacementStatus PLACED
}

set partitions {u_part0 u_part1 u_part2 u_part3}
set arrivals [lmap name $partitions {pin_arrival $name}]
set target [expr {([tcl::mathfunc::max {*}$arrivals] + [tcl::mathfunc::min {*}$arrivals]) / 2}]
puts [format "clock trim: partition pins %s, aim %.3f ns" [join [lmap name $partitions arrival $arrivals \
    {format "%s %.3f" $name $arrival}] ", "] $target]
set swapped {}
if {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals] > $::trim_tolerance} {
    foreach name $partitions {
        set pad [last_pad $name]
        if {$pad eq ""} {
            continue
        }
        set original [[$pad getMaster] getName]
        set best $original
        set best_error [expr {abs([pin_arrival $name] - $target)}]
        foreach cell $::trim_cells {
            resize $pad $cell
            set error [expr {abs([pin_arrival $name] - $target)}]
            if {$error < $best_error - 0.002} {
                set best $cell
                set best_error $error
            }
        }
        resize $pad $best
        if {$best ne $original} {
            lappend swapped $pad
            puts "clock trim: $name [$pad getName] from $original to $best"
        }
    }
}
if {[llength $swapped]} {
    global_route -start_incremental
    foreach pad $swapped {
        foreach iterm [$pad getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    # Legalizing a larger cell can push its neighbours aside, whose wires then no longer
    # meet their pins: every net of a cell that moved is routed again too.
    set places [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set places [$inst getName] [$inst getLocation]
    }
    detailed_placement
    check_placement -verbose
    foreach pad $swapped {
        $pad setPlacementStatus FIRM
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[dict exists $places [$inst getName]] && [dict get $places [$inst getName]] eq [$inst getLocation]} {
            continue
        }
        puts "clock trim: [$inst getName] moved by legalization"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
        }
    }
    global_connect
    global_route -end_incremental
    detailed_route -output_drc $reports/detail_route_trim_drc.rpt \
        -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer \
        -droute_time_limit $::route_time_limit
    set markers [route_markers]
    lassign [wiring_faults] faults wiring
    set rings [regexp -all -line {^Loop } $wiring]
    puts "detailed route after the trim: $markers markers, $faults wiring faults of which $rings are rings"
    if {$markers > $rings || $faults > $rings} {
        write_db [file rootname $env(RESULT)]_failed.odb
        error "detailed route: markers or faults of the wiring left after the clock trim"
    }
    puts [format "clock trim: partition pins now %s" [join [lmap name $partitions \
        {format "%s %.3f" $name [pin_arrival $name]}] ", "]]
}

# The database is written ahead of extraction, which drops the router's patches.
write_db $env(RESULT)

# REPORTS AT BOTH CORNERS
extract_parasitics -for_timing -ext_model_file $env(PLATFORM_DIR)/$::extraction_rules
report_checks -path_delay max -sort_by_slack -group_path_count 20 -fields {fanout cap slew} \
    -corner slow > $reports/detail_route_setup.rpt
foreach corner {slow fast} {
    report_checks -path_delay min -sort_by_slack -group_path_count 20 -corner $corner \
        > $reports/detail_route_hold_$corner.rpt
    puts [format "corner %s: setup %.3f ns, hold %.3f ns" $corner \
        [corner_slack $corner max] [corner_slack $corner min]]
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency -include_internal_latency
