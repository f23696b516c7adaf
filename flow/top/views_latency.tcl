source flow/top/views_session.tcl

# CLOCK ARRIVAL
# For every clock, the register that the port budgets count from (nearest the mean
# arrival) and the early and late arrival of the clock's rising edge there, in ns.
set table [open $::env(RESULT) w]
foreach clock [all_clocks] {
    if {[$clock is_virtual]} {
        continue
    }
    set name [get_name $clock]
    set words [at_mean_arrival $name]
    set at [lsearch -exact $words -reference_pin]
    if {$at < 0} {
        error "views: $name has no register to count port budgets from"
    }
    set pin [lindex $words $at+1]
    with_output_to_variable report [list report_arrival -digits 6 $pin]
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $report -> early late]} {
        error "views: no rising arrival of $name at [get_full_name $pin]: $report"
    }
    puts $table [join [list $::env(MODE) $::env(CORNER) $name [get_full_name $pin] $early $late \
        [format %.6f [mean_clock_arrival $name]]] \t]
}
close $table
