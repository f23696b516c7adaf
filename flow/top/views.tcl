source flow/top/views_session.tcl

# TIMING MODEL
write_timing_model -library_name nazca_ppc_$::env(CORNER) -cell_name nazca_ppc $::env(RESULT)

# RESET PINS
# The resets reach only the reset pins of their synchronizers and of the partitions, but
# the model writes those recovery and removal checks as setup and hold, which a chip would
# time as a data pin. The checks get their own kinds back.
set channel [open $::env(RESULT)]
set model [read $channel]
close $channel
foreach reset_pin $::env(RESET_PINS) {
    set start [string first "pin(\"$reset_pin\")" $model]
    if {$start < 0} {
        error "views: the model has no pin $reset_pin"
    }
    set next [string first "pin(" $model [expr {$start + 1}]]
    if {$next < 0} {
        set next [string first "bus(" $model $start]
    }
    if {$next < 0} {
        set next [string length $model]
    }
    set group [string range $model $start [expr {$next - 1}]]
    set checks [regexp -all {timing_type : (setup|hold)_rising;} $group]
    if {!$checks || [regexp {timing_type : (?!setup_rising|hold_rising)} $group]} {
        error "views: the checks of $reset_pin are not setup and hold alone"
    }
    set group [string map {"timing_type : setup_rising;" "timing_type : recovery_rising;"
        "timing_type : hold_rising;" "timing_type : removal_rising;"} $group]
    set model [string replace $model $start [expr {$next - 1}] $group]
    puts "views: $checks checks of $reset_pin written as recovery and removal"
}
set channel [open $::env(RESULT) w]
puts -nonewline $channel $model
close $channel
