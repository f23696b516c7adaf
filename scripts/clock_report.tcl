# Insertion delay and skew of core_clk over every flip-flop and SRAM clock pin of the
# block, timed flat: the top's netlist and parasitics with each partition's netlist and
# parasitics read under its instance. Exits 1 above the limits or on any unreadable input.
#
# Environment: TOP_NETLIST, TOP_SPEF, PARTITION_NETLIST, PARTITION_SPEF, LIBERTY (list),
# SDC, and optionally CLOCK (core_clk), MAX_INSERTION (5.1), MAX_SKEW (0.8), REPORT.

proc fail {message} {
    puts "CLOCK REPORT FAIL: $message"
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

set clock_name [setting CLOCK core_clk]
set max_insertion [setting MAX_INSERTION 5.1]
set max_skew [setting MAX_SKEW 0.8]
set partitions {u_part0 u_part1 u_part2 u_part3}

# INPUTS
set inputs [list [setting TOP_NETLIST] [setting TOP_SPEF] [setting PARTITION_NETLIST] \
    [setting PARTITION_SPEF] [setting SDC] {*}[setting LIBERTY]]
foreach file $inputs {
    if {![file isfile $file] || ![file readable $file] || [file size $file] == 0} {
        fail "cannot read $file"
    }
}

# FLAT DESIGN
# The partition comes from its netlist, never from its timing view, so its own clock tree
# and registers are timed.
if {[catch {
    foreach library $env(LIBERTY) {
        read_liberty $library
    }
    read_verilog $env(PARTITION_NETLIST)
    read_verilog $env(TOP_NETLIST)
    link_design nazca_ppc
    set ::clock_tree_built 1
    read_sdc $env(SDC)
    read_spef $env(TOP_SPEF)
    foreach name $partitions {
        read_spef -path $name $env(PARTITION_SPEF)
    }
} message]} {
    fail "reading the design: $message"
}

# CLOCK PINS
# Register clock pins that the clock reaches: flops, clock-gated flops and the SRAMs.
# Only spare flops, whose clocks are tied, may be left without a clock.
set arrivals {}
set unclocked 0
set stray {}
foreach pin [get_pins -hierarchical *] {
    if {![get_property $pin is_register_clock]} {
        continue
    }
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        incr unclocked
        if {![string match spare* [lindex [split [get_full_name $pin] /] end-1]]} {
            lappend stray [get_full_name $pin]
        }
        continue
    }
    if {[lsearch -exact [lmap clock $clocks {get_name $clock}] $clock_name] < 0} {
        continue
    }
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend arrivals [list [get_full_name $pin] $late $early]
}
if {![llength $arrivals]} {
    fail "no register clock pin of $clock_name"
}

# FIGURES
set by_late [lsort -real -index 1 $arrivals]
set first [lindex $by_late 0]
set last [lindex $by_late end]
set insertion [lindex $last 1]
set skew [expr {[lindex $last 1] - [lindex $first 1]}]
set earliest [tcl::mathfunc::min {*}[lmap entry $arrivals {lindex $entry 2}]]
set sram_pins [lsearch -all -inline -glob -index 0 $arrivals */A_CLK]
set partition_pins 0
foreach entry $arrivals {
    if {[lsearch -exact $partitions [lindex [split [lindex $entry 0] /] 0]] >= 0} {
        incr partition_pins
    }
}

set lines {}
lappend lines [format "clock %s: %d register clock pins (%d in partitions, %d SRAM), %d unclocked" \
    $clock_name [llength $arrivals] $partition_pins [llength $sram_pins] $unclocked]
lappend lines [format "insertion %.3f ns (limit %.2f) at %s" $insertion $max_insertion [lindex $last 0]]
lappend lines [format "earliest  %.3f ns at %s" [lindex $first 1] [lindex $first 0]]
lappend lines [format "skew %.3f ns (limit %.2f), late arrivals" $skew $max_skew]
lappend lines [format "early-to-late spread %.3f ns, derates included" [expr {$insertion - $earliest}]]
foreach name $partitions {
    set own [lsearch -all -inline -glob -index 0 $arrivals "$name/*"]
    if {[llength $own]} {
        set lates [lsort -real [lmap entry $own {lindex $entry 1}]]
        lappend lines [format "  %s: %d pins, %.3f to %.3f ns" $name [llength $own] \
            [lindex $lates 0] [lindex $lates end]]
    }
}
set own [lsearch -all -inline -not -regexp -index 0 $arrivals {^u_part[0-3]/}]
set lates [lsort -real [lmap entry $own {lindex $entry 1}]]
lappend lines [format "  top: %d pins, %.3f to %.3f ns" [llength $own] [lindex $lates 0] [lindex $lates end]]

if {[llength $stray]} {
    lappend lines [format "%d register clock pins without a clock that are not spares, first %s" \
        [llength $stray] [lindex $stray 0]]
}
set verdict [expr {$insertion <= $max_insertion && $skew <= $max_skew && ![llength $stray] ? "PASS" : "FAIL"}]
lappend lines "CLOCK REPORT $verdict"
foreach line $lines {
    puts $line
}
if {[info exists env(REPORT)] && $env(REPORT) ne ""} {
    set channel [open $env(REPORT) w]
    puts $channel [join $lines \n]
    close $channel
}
if {$verdict ne "PASS"} {
    exit 1
}
