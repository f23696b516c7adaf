proc fail {message} {
    puts "READBACK FAIL: $message"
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
foreach library $::env(LIBERTY) {
    read_liberty $library
}
set warnings [warnings_of [list read_verilog $::env(NETLIST)]]
lappend warnings {*}[warnings_of [list link_design $::env(TOP)]]
if {[llength $warnings]} {
    fail "the netlist reads with warnings, first [lindex $warnings 0]"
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
puts "readback: $::env(TOP) linked, [llength [sta::network_leaf_instances]] leaf instances"

# PARASITICS
# The partition's file goes under every instance of the partition.
if {[info exists ::env(SPEF)]} {
    read_spef $::env(SPEF)
    set partitions [get_cells -hierarchical -filter "ref_name == $::env(PARTITION)"]
    if {![llength $partitions]} {
        fail "no instance of $::env(PARTITION)"
    }
    foreach partition $partitions {
        read_spef -path [get_full_name $partition] $::env(PARTITION_SPEF)
    }
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set annotation [sta::redirect_string_end]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        fail "no annotation counts in the report"
    }
    # Spare cells drive nets that have no load and no wire.
    set loaded {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} {
            continue
        }
        set pin [get_pins -quiet $name]
        if {![llength $pin]} {
            fail "the annotation report names $name, which the netlist lacks"
        }
        set net [get_nets -quiet -of_objects $pin]
        if {[llength $net] && $net ne "NULL" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
            lappend loaded $name
        }
    }
    if {[llength $loaded] || $partial} {
        fail "drivers without parasitics: [llength $loaded] loaded, $partial partly, first [lrange $loaded 0 2]"
    }
    puts "readback: parasitics on every loaded net ($unannotated unloaded drivers bare), [llength $partitions] partitions"
}

# CONSTRAINTS
# The constraints bound the partitions' reset pins, which the sign-off reads as macro
# pins. In the netlist they are hierarchical and no endpoint, and in the model they do
# not exist; no other line may warn.
set ::corner $::env(CORNER)
set warnings [warnings_of [list read_sdc $::env(SDC)]]
set inner 0
foreach warning $warnings {
    if {[regexp {'u_part[^'/]*/[^'/]*' is not a valid endpoint|pin 'u_part[^']*' not found|no valid objects specified for -to} $warning]} {
        incr inner
        continue
    }
    fail "the constraints read with a warning: $warning"
}
puts "readback: [file tail $::env(SDC)] read at corner $::corner, $inner warnings on partition pins"

# FLAT TIMING
if {[info exists ::env(SPEF)]} {
    puts [format "readback: worst setup slack %.4f ns, worst hold slack %.4f ns" \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# PORT SLACKS
# Each port's worst setup and hold slack, from an input or to an output, with the far end
# of that path.
if {[info exists ::env(RESULT)]} {
    set table [open $::env(RESULT) w]
    set timed 0
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        set way [expr {$direction eq "input" ? "-from" : "-to"}]
        set far [expr {$direction eq "input" ? "endpoint" : "startpoint"}]
        foreach side {max min} {
            set paths [find_timing_paths $way $port -path_delay $side -group_path_count 1]
            if {[llength $paths]} {
                set path [lindex $paths 0]
                puts $table [join [list $name $direction $side [get_property $path slack] \
                    [get_full_name [get_property $path $far]]] \t]
                incr timed
            }
        }
    }
    close $table
    puts "readback: $timed port slacks written"
}
