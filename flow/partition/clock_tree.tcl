source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/route_settings.tcl
source flow/partition/corners.tcl
source flow/partition/sram_clock.tcl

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
repair_shift_mode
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
