source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/route_settings.tcl
source flow/partition/corners.tcl

read_corner_liberty
read_db $::env(SOURCE)
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# OUTPUT BUFFERS
# Every output is driven by its port register, and sign-off asks for a buffer between a
# port and its logic. The scan outputs have theirs from the stitch.
buffer_ports -outputs -buffer_cell $::port_buffer

source flow/partition/spares.tcl
global_connect

# SRAM CLOCK PINS OFF THE TREE
# The tree builder balances every sink and ignores latencies set on pins. The SRAM clock
# pins are therefore taken off the clock here and fed after the tree from branches of
# their own, which lead the capture flops at their pin edge.
set srams [lmap inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { set inst } else { continue }
}]
foreach sram $srams {
    [$sram findITerm A_CLK] disconnect
}

# CLOCK TREE
clock_tree_synthesis -root_buf $::clock_root_buffer -buf_list $::clock_buffers \
    -sink_clustering_size $::clock_cluster_size -max_skew $::clock_max_skew
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# SRAM CLOCK BRANCHES
# Flops reached from the SRAM's read data through at most two gates.
proc capture_flops {sram} {
    set flops {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 3 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                set inst [$iterm getInst]
                if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
                    continue
                }
                if {[[$inst getMaster] isSequential]} {
                    dict set flops [$inst getName] $inst
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set nets $next
    }
    dict values $flops
}

proc mean_flop_arrival {flops corner} {
    set sum 0.0
    foreach flop $flops {
        set sum [expr {$sum + [clock_arrival [get_pins [$flop getName]/CLK] $corner]}]
    }
    expr {$sum / [llength $flops]}
}

proc center {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A repeater chain from the clock pin to the SRAM clock pin, first down from the pin's
# edge and then along the rows, with one buffer next to the SRAM pin.
proc build_sram_branch {sram} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $::sram_branch_buffer]
    lassign [center [[$block findBTerm core_clk] getBBox]] start_x start_y
    set start_y [expr {$start_y - round(5 * $dbu)}]
    set clock_pin [$sram findITerm A_CLK]
    lassign [center [$clock_pin getBBox]] end_x end_y
    set sram_box [$sram getBBox]
    set clear [expr {round(($::macro_halo + 2) * $dbu)}]
    set end_y [expr {$end_y > ([$sram_box yMin] + [$sram_box yMax]) / 2 ? $end_y + $clear : $end_y - $clear}]

    set vertical [expr {abs($end_y - $start_y)}]
    set length [expr {$vertical + abs($end_x - $start_x)}]
    set stages [expr {max(1, int(ceil(double($length) / ($::sram_branch_step * $dbu))))}]
    set name [lindex [split [$sram getName] .] 1]
    set net [$block findNet core_clk]
    set buffers {}
    for {set stage 0} {$stage <= $stages} {incr stage} {
        set along [expr {$length * $stage / $stages}]
        if {$along <= $vertical} {
            set x $start_x
            set y [expr {$start_y + ($end_y > $start_y ? $along : -$along)}]
        } else {
            set x [expr {$start_x + ($end_x > $start_x ? 1 : -1) * ($along - $vertical)}]
            set y $end_y
        }
        set buffer [odb::dbInst_create $block $master ${name}_clock_repeater$stage]
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $block ${name}_clock$stage]
        [$buffer findITerm X] connect $net
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        lappend buffers $buffer
    }
    $clock_pin connect $net
    return $buffers
}

# Small delay buffers at the SRAM clock pin until its lead over the capture flops is
# within its window at the slow corner; returns the buffers added.
proc tune_sram_clock {sram flops} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set name [lindex [split [$sram getName] .] 1]
    set clock_pin [get_pins [$sram getName]/A_CLK]
    set driver [[[$sram findITerm A_CLK] getNet] getFirstOutput]
    set location [lmap value [[$driver getInst] getLocation] {expr {double($value) / $dbu}}]
    set added {}
    while {[set lead [expr {[mean_flop_arrival $flops slow] - [clock_arrival $clock_pin slow]}]]
           > $::sram_clock_lead + $::sram_clock_window && [llength $added] < 12} {
        set delay [insert_buffer -buffer_cell $::sram_delay_buffer -load_pins $clock_pin \
            -location $location -buffer_name ${name}_clock_delay -net_name ${name}_clock_delayed]
        set_dont_touch $delay
        lappend added $delay
        estimate_parasitics -placement
    }
    puts [format "sram clock: %s, %d delay buffers added, lead %.3f ns" $name [llength $added] $lead]
    return $added
}

set sram_branches {}
foreach sram $srams {
    set name [lindex [split [$sram getName] .] 1]
    set flops [capture_flops $sram]
    if {![llength $flops]} {
        error "[$sram getName]: no capture flops found"
    }
    set buffers [build_sram_branch $sram]
    set_dont_touch [get_cells [lmap buffer $buffers {$buffer getName}]]
    estimate_parasitics -placement
    tune_sram_clock $sram $flops
    dict set sram_branches $name [list $sram $flops]
    puts "sram clock: $name, [llength $flops] capture flops, [llength $buffers] repeaters"
}
detailed_placement

# REPAIR
# Setup first, then hold at both corners with a margin that covers the SRAM inputs.
set reports [file dirname $::env(RESULT)]/reports
file mkdir $reports
estimate_parasitics -placement
report_corners $reports clock_tree_before
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $::hold_margin
detailed_placement

# The repairs move the capture flops' clocks a little later, so the leads are checked
# again and hold is repaired once more behind any delay added.
estimate_parasitics -placement
set retuned 0
dict for {name entry} $sram_branches {
    incr retuned [llength [tune_sram_clock {*}$entry]]
}
if {$retuned} {
    detailed_placement
    estimate_parasitics -placement
    repair_timing -hold -hold_margin $::hold_margin
    detailed_placement
}
global_connect
check_placement -verbose

# REPORTS
estimate_parasitics -placement
report_corners $reports clock_tree
foreach corner {slow fast} {
    dict for {name entry} $sram_branches {
        lassign $entry sram flops
        set lead [expr {[mean_flop_arrival $flops $corner] - [clock_arrival [get_pins [$sram getName]/A_CLK] $corner]}]
        puts [format "sram clock lead: %s at the %s corner, %.3f ns" $name $corner $lead]
    }
}

# CHECKS
check_constrained $reports/clock_tree_unconstrained.rpt
check_supply_pins

write_db $::env(RESULT)
write_def [file rootname $::env(RESULT)].def
