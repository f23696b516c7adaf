# Commands of the layout tool that OpenROAD lacks, under the names the flow calls.
# Another layout tool replaces this file alone.

# Routing markers left after detailed routing.
proc route_markers {} {
    return [finish_route]
}

# Wiring faults and the report that lists them, as {count text}.
proc wiring_faults {} {
    utl::teeStringBegin
    set faults [check_wiring -verbose]
    set text [utl::teeStringEnd]
    return [list $faults $text]
}

# Port buffers inserted from here on stay through later repairs.
proc keep_port_buffers {} {
    set_opt_config -keep_port_buffers 1
}

# Overflow lines of a global-route log, as {real derated}.
proc route_overflow {log} {
    set real [regexp -all -inline {GRT-9016\][^\n]*} $log]
    set derated [regexp -all -inline {GRT-9010\][^\n]*} $log]
    return [list $real $derated]
}
