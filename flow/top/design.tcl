source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/top/settings.tcl

# KIT, PARTITION VIEWS AND DESIGN
# A later stage reads the database of the one before, which holds the LEF views.
if {[info exists env(SOURCE)]} {
    read_db $env(SOURCE)
} else {
    read_kit_lef
    read_lef $env(PARTITION_LEF)
}
# Stages behind the clock tree time the slow and the fast corner together.
if {[info exists env(FAST_LIBS)]} {
    define_corners slow fast
    read_liberty -corner slow $env(CELL_LIB_SLOW)
    read_liberty -corner slow $env(PARTITION_LIB)
    foreach library $env(FAST_LIBS) {
        read_liberty -corner fast $library
    }
} else {
    read_liberty $env(CELL_LIB_SLOW)
    read_liberty $env(PARTITION_LIB)
}
if {![info exists env(SOURCE)]} {
    read_verilog $env(NETLIST)
    link_design nazca_ppc
}

# CONSTRAINTS
# Behind the tree the constraints propagate the clocks and count port budgets from the
# mean arrival at the registers.
if {[info exists env(CLOCK_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_constraints $env(SDC)
set_layout_rc
set_layout_dont_use

# Tracks exist once the floorplan has made them.
proc set_top_routing_layers {} {
    set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
        -clock $::min_routing_layer-$::max_routing_layer
}
if {[info exists env(SOURCE)]} {
    set_top_routing_layers
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} { expr {$value / double($::dbu)} }
proc outline {name} { [$::block findInst $name] getBBox }

# Worst slack of one corner, max for setup and min for hold.
proc corner_slack {corner kind} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        return 0.0
    }
    get_property [lindex $paths 0] slack
}
