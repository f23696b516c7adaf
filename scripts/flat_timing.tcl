proc fail {message} {
    puts "FLAT TIMING FAIL: $message"
    exit 1
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        fail "$name is not set"
    }
    return $default
}

# A figure the timer could not compute comes back as a huge number, never as a slack.
proc figure {value what} {
    if {![string is double -strict $value] || abs($value) > 1e6} {
        fail "no result for $what ($value)"
    }
    return $value
}

# Worst slack of the paths that find_timing_paths gives for these options, or "none".
proc worst_of {args} {
    set slacks [lmap path [find_timing_paths {*}$args -sort_by_slack -group_path_count 1] {
        get_property $path slack
    }]
    if {![llength $slacks]} {
        return none
    }
    return [tcl::mathfunc::min {*}$slacks]
}

# Runs a reading step and fails on its first timer warning or error, but for lines that
# match one of the allowed patterns, which it returns.
proc read_strictly {what body {allowed {}}} {
    utl::teeStringBegin
    set failed [catch {uplevel 1 $body} message]
    set log [utl::teeStringEnd]
    if {$failed} {
        fail "$what: $message"
    }
    set passed {}
    foreach line [split $log \n] {
        if {![regexp {\[(WARNING STA|ERROR)} $line]} {
            continue
        }
        set known 0
        foreach pattern $allowed {
            incr known [regexp $pattern $line]
        }
        if {!$known} {
            fail "$what: $line"
        }
        lappend passed [string trim $line]
    }
    return $passed
}

set mode [setting MODE]
set corner [setting CORNER]
set report [setting REPORT]
set clock_names [setting CLOCKS {core_clk reg_clk}]
set path_count [setting PATH_COUNT 10]

# INPUTS
set inputs [list [setting TOP_NETLIST] [setting TOP_SPEF] [setting PARTITION_NETLIST] \
    [setting PARTITION_SPEF] [setting SDC] {*}[setting LIBERTY]]
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# FLAT DESIGN
# One corner's Liberty alone, so that no clock latency of another corner mixes in.
read_strictly "reading the netlists" {
    foreach library $env(LIBERTY) {
        read_liberty $library
    }
    read_verilog $env(PARTITION_NETLIST)
    read_verilog $env(TOP_NETLIST)
    link_design nazca_ppc
}

set partitions [get_cells -filter "ref_name == ppc_partition" *]
if {![llength $partitions]} {
    fail "no instance of ppc_partition in the top"
}
foreach partition $partitions {
    if {![get_property $partition is_hierarchical]} {
        fail "[get_full_name $partition] is linked as a leaf cell, not from its netlist"
    }
}
set partition_names [lsort [lmap partition $partitions {get_full_name $partition}]]

# PARASITICS
# Each partition's parasitics are read under its instance. They are read ahead of the
# constraints, whose port budgets take the mean clock arrival of the loaded design, and
# again after them, so that the loads the constraints set are annotated too.
proc read_parasitics {} {
    read_strictly "reading the parasitics" {
        read_spef $::env(TOP_SPEF)
        foreach name $::partition_names {
            read_spef -path $name $::env(PARTITION_SPEF)
        }
    }
}
read_parasitics

# A driver left without parasitics is timed as an ideal wire, so one with a load fails.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set annotation [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
    || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    fail "annotation report not understood"
}
if {$partial} {
    fail "$partial drivers are partially annotated"
}
set floating 0
foreach line [split $annotation \n] {
    set name [string trim $line]
    if {$name eq "" || [string match Found* $name]} {
        continue
    }
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
        set pin [get_ports -quiet $name]
    }
    if {![llength $pin]} {
        fail "annotation report names $name, which is no pin"
    }
    set loads [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] \
        -filter "direction == input"]
    if {[llength $loads]} {
        fail "$name drives [llength $loads] loads and has no parasitics"
    }
    incr floating
}
if {$floating != $unannotated} {
    fail "annotation report lists $floating of $unannotated drivers"
}

# CONSTRAINTS
# An exception that names a partition pin can end no path once the partition is flat
# (STA-3440), so its paths run on to the flops inside under whatever else applies. Those
# on u_part*/core_rst_n in shift mode are covered so by the exceptions from the core_rst_n
# port. Such lines are listed in the report, and every other warning fails.
set ::clock_tree_built 1
set partition_pins "STA-3440\\].*'([join $partition_names |])/\[^'/\]+'"
set unbound [read_strictly "reading $env(SDC)" {read_sdc $env(SDC)} [list $partition_pins]]

foreach name $clock_names {
    set clock [get_clocks -quiet $name]
    if {![llength $clock]} {
        fail "clock $name is not defined by $env(SDC)"
    }
    if {![get_property $clock is_propagated]} {
        fail "clock $name is not propagated"
    }
}

read_parasitics

# SLACK
set setup_slack [figure [worst_slack -max] "setup slack"]
set setup_tns [figure [total_negative_slack -max] "setup TNS"]
set setup_failing [figure [sta::endpoint_violation_count max] "setup violations"]
set hold_slack [figure [worst_slack -min] "hold slack"]
set hold_tns [figure [total_negative_slack -min] "hold TNS"]
set hold_failing [figure [sta::endpoint_violation_count min] "hold violations"]
set endpoints [llength [sta::endpoints]]

utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained_log [string trim [utl::redirectStringEnd]]
set unconstrained 0
if {$unconstrained_log ne ""
    && ![regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained_log -> unconstrained]} {
    fail "unconstrained endpoint report not understood"
}
utl::redirectStringBegin
check_setup -verbose
set setup_log [string trim [utl::redirectStringEnd]]

# SLACK BY REGION
# Paths that start and end inside one partition and paths through its pins, then the
# worst path of each remaining endpoint, between top registers or at a port.
set regions {}
foreach name $partition_names {
    set cells [get_cells $name/*]
    set pins [get_pins $name/*]
    lappend regions [list "$name inside" \
        [worst_of -path_delay max -from $cells -to $cells] \
        [worst_of -path_delay min -from $cells -to $cells]]
    lappend regions [list "$name pins" \
        [worst_of -path_delay max -through $pins] [worst_of -path_delay min -through $pins]]
}
# In functional mode each partition's reset pin is released from the top's synchronizer,
# a core_clk path whose removal check the partition's view does not give, so it has a
# region of its own: recovery and removal at the partitions' synchronizers.
if {[setting MODE] eq "func"} {
    set reset_pins [get_pins [lmap name $partition_names {string cat $name /core_rst_n}]]
    lappend regions [list "reset pins" \
        [worst_of -path_delay max -through $reset_pins] [worst_of -path_delay min -through $reset_pins]]
}
# Ports have no hierarchy in their names. Their budgets count from the mean clock
# arrival, which flat includes every partition register.
set top_registers {}
set ports {}
foreach delay {max min} {
    set register_worst none
    set port_worst none
    foreach path [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count $endpoints \
        -endpoint_path_count 1] {
        set ends [list [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
        if {[lsearch -regexp $ends "^([join $partition_names |])/"] >= 0} {
            continue
        }
        if {[lsearch -not -glob $ends */*] >= 0} {
            if {$port_worst eq "none"} {
                set port_worst [get_property $path slack]
            }
        } elseif {$register_worst eq "none"} {
            set register_worst [get_property $path slack]
        }
        if {$port_worst ne "none" && $register_worst ne "none"} {
            break
        }
    }
    lappend top_registers $register_worst
    lappend ports $port_worst
}
lappend regions [list "top registers" {*}$top_registers] [list "top ports" {*}$ports]
foreach region $regions {
    foreach value [lrange $region 1 2] {
        if {$value eq "none"} {
            fail "no timed path in region [lindex $region 0]"
        }
    }
}

# REPORT
set verdict [expr {$setup_slack >= 0 && $hold_slack >= 0 && $unconstrained == 0 ? "PASS" : "FAIL"}]
set lines {}
lappend lines "flat timing of nazca_ppc, mode $mode, corner $corner"
lappend lines "partitions [join $partition_names { }], from their netlists and parasitics"
set periods [lmap clock [all_clocks] {
    format "%s %.3f ns" [get_name $clock] [get_property $clock period]
}]
lappend lines "clocks: [join $periods {, }]"
lappend lines [format "setup: worst %.3f ns, TNS %.3f ns, %d failing endpoints" \
    $setup_slack $setup_tns $setup_failing]
lappend lines [format "hold:  worst %.3f ns, TNS %.3f ns, %d failing endpoints" \
    $hold_slack $hold_tns $hold_failing]
lappend lines "endpoints: $endpoints timed, $unconstrained unconstrained"
lappend lines "drivers without parasitics: $unannotated, none with a load"
lappend lines ""
lappend lines [format "%-16s %10s %10s" region "setup ns" "hold ns"]
foreach region $regions {
    lappend lines [format "%-16s %10.3f %10.3f" {*}$region]
}
lappend lines ""
lappend lines "FLAT TIMING $verdict $mode $corner"

foreach line $lines {
    puts $line
}
file mkdir [file dirname $report]
set channel [open $report w]
puts $channel [join $lines \n]
puts $channel "\nexceptions that do not bind flat:"
foreach line $unbound {
    puts $channel "  $line"
}
puts $channel "\ncheck_setup:\n$setup_log"
close $channel

# WORST PATHS
# The worst of every path group together, listed and then each in full.
foreach delay {max min} {
    set paths [lrange [find_timing_paths -path_delay $delay -sort_by_slack \
        -group_path_count $path_count -endpoint_path_count 1] 0 $path_count-1]
    set channel [open $report a]
    puts $channel "\nworst $path_count [expr {$delay eq "max" ? "setup" : "hold"}] paths:"
    foreach path $paths {
        puts $channel [format "  %8.3f  %s -> %s" [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] \
            [get_full_name [get_property $path endpoint]]]
    }
    close $channel
    foreach path $paths {
        report_checks -path_delay $delay -through [get_property $path startpoint] \
            -to [get_property $path endpoint] -fields {fanout cap slew} -digits 3 >> $report
    }
}

if {$verdict ne "PASS"} {
    exit 1
}
