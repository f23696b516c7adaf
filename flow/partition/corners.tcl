# CORNERS
# From the clock tree on, setup and hold are repaired at the slow and the fast corner,
# each with its own cell and SRAM views. Libraries are read before the database.
proc read_corner_liberty {} {
    define_corners slow fast
    foreach corner {slow fast} {
        set suffix [string toupper $corner]
        read_liberty -corner $corner $::env(CELL_LIB_$suffix)
        read_liberty -corner $corner $::env(SRAM_LIB_$suffix)
    }
}

# Early and late clock arrival at a pin, halfway between the two, at one corner.
proc clock_arrival {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 6 $pin}
    if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising core_clk arrival at [get_full_name $pin] at the $corner corner"
    }
    expr {($early + $late) / 2.0}
}

# In shift the raw core_rst_n reaches every flop through the test bypass, under its
# bound, which functional timing never sees. The shift constraints set the same ports and
# exceptions as the functional ones, so reading one over the other switches the mode. The
# repair may only size up and buffer: with a 40 ns period it would otherwise size the
# functional paths down.
proc repair_shift_mode {} {
    read_constraints $::env(SHIFT_SDC)
    repair_timing -setup -setup_margin $::shift_setup_margin -skip_size_down -skip_buffer_removal \
        -skip_pin_swap -skip_gate_cloning
    read_constraints $::env(SDC)
}

proc report_corners {reports stage} {
    foreach corner {slow fast} {
        report_checks -path_delay max -scenes $corner -sort_by_slack -group_path_count 20 \
            -fields {fanout cap slew} > $reports/${stage}_setup_$corner.rpt
        report_checks -path_delay min -scenes $corner -sort_by_slack -group_path_count 20 \
            -fields {fanout cap slew} > $reports/${stage}_hold_$corner.rpt
    }
    report_clock_latency > $reports/${stage}_latency.rpt
    report_clock_skew > $reports/${stage}_skew.rpt
    report_design_area
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_tns -min
}

# Area in um2 of the standard cells whose master matches the pattern.
proc cell_area {pattern} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [string match $pattern [$master getName]]} {
            set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
        }
    }
    expr {$area / $dbu / $dbu}
}
