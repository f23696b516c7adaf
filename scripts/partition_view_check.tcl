proc fail {message} {
    puts "PARTITION VIEW FAIL: $message"
    exit 1
}

# Warnings of a command, which the timer only prints.
proc warnings_of {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel #0 $script} message]
    set text [sta::redirect_string_end]
    puts -nonewline $text
    if {$failed} {
        fail "$script: $message"
    }
    regexp -all -inline -line {^Warning.*$} $text
}

# LIBRARIES AND DESIGN
# The view is read as the one cell of a wrapper with the partition's port names; the
# netlist with the parasitics of the corner.
foreach library $::env(LIBERTY) {
    read_liberty $library
}
if {$::env(SIDE) eq "view"} {
    read_liberty $::env(VIEW)
    set warnings [warnings_of [list read_verilog $::env(WRAPPER)]]
    lappend warnings {*}[warnings_of [list link_design views_wrapper]]
} else {
    set warnings [warnings_of [list read_verilog $::env(NETLIST)]]
    lappend warnings {*}[warnings_of [list link_design $::env(CELL)]]
    lappend warnings {*}[warnings_of [list read_spef $::env(SPEF)]]
}
if {[llength $warnings]} {
    fail "the design reads with warnings, first [lindex $warnings 0]"
}
set bare {}
foreach instance [sta::network_leaf_instances] {
    if {[$instance liberty_cell] eq "NULL"} {
        lappend bare [get_full_name $instance]
    }
}
if {[llength $bare]} {
    fail "[llength $bare] instances have no Liberty cell, first [lrange $bare 0 2]"
}
puts "check: $::env(SIDE) at $::env(CORNER), [llength [sta::network_leaf_instances]] leaf instances"

# CONSTRAINTS
# The partition's own constraints, with the input transitions and output loads of each
# case below in place of its driving cell and load. The model has no register for the
# sign-off's helper to choose, so both sides count the port budgets from the clock port.
set channel [open $::env(SDC)]
set text [read $channel]
close $channel
set dropped [regexp -all -line {^\s*(set_driving_cell|source\s+\S*/sdc\.tcl)\M.*$} $text]
set text [regsub -all -line {^\s*(set_driving_cell|source\s+\S*/sdc\.tcl)\M.*$} $text "# (left out)"]
if {!$dropped} {
    fail "$::env(SDC) has neither set_driving_cell nor the helper's source line"
}
proc at_mean_arrival {clock} {
    list -clock $clock
}
set constraints $::env(RESULT).sdc
set channel [open $constraints w]
puts -nonewline $channel $text
close $channel
set ::clock_tree_built 1
set warnings [warnings_of [list read_sdc $constraints]]
if {[llength $warnings]} {
    fail "the constraints read with warnings, first [lindex $warnings 0]"
}
sta::set_thread_count $::env(THREADS)

# PORT SLACKS
# Every input at each transition, every output at each load, each at every clock
# transition: the worst setup and hold slack from or to the port, with the far end.
set clock_port [get_ports $::env(CLOCK_PORT)]
set inputs {}
set outputs {}
foreach port [get_ports *] {
    if {[get_full_name $port] eq $::env(CLOCK_PORT)} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        lappend inputs $port
    } else {
        lappend outputs $port
    }
}

proc record {table ports condition} {
    foreach port $ports {
        set name [get_full_name $port]
        set input [expr {[get_property $port direction] eq "input"}]
        set way [expr {$input ? "-from" : "-to"}]
        set far [expr {$input ? "endpoint" : "startpoint"}]
        foreach side {max min} {
            set paths [find_timing_paths $way $port -path_delay $side -group_path_count 1]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                puts $table [join [list $name $side $condition [format %.4f [get_property $path slack]] \
                    [get_full_name [get_property $path $far]]] \t]
            } else {
                puts $table [join [list $name $side $condition none -] \t]
            }
        }
    }
}

set table [open $::env(RESULT) w]
foreach clock_slew $::env(CLOCK_SLEWS) {
    set_input_transition $clock_slew $clock_port
    foreach slew $::env(SLEWS) {
        set_input_transition $slew $inputs
        record $table $inputs "clock $clock_slew slew $slew"
    }
    # The timer keeps the old load on an annotated net until the parasitics are read again.
    foreach load $::env(LOADS) {
        set_load $load $outputs
        if {$::env(SIDE) ne "view"} {
            read_spef $::env(SPEF)
        }
        record $table $outputs "clock $clock_slew load $load"
    }
}
close $table
puts "check: [llength $inputs] inputs and [llength $outputs] outputs written to $::env(RESULT)"
