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

# Straps and pitches go on a 10 nm grid, a multiple of the manufacturing grid.
proc on_grid {value} { expr {round($value * 100) / 100.0} }

# The TopMetal1 trunk pairs in the west margin, the centre channel and the east margin:
# their centres, the pitch between them and each pair's west edge, in um.
proc trunk_plan {} {
    set die_width [microns [[$::block getDieArea] xMax]]
    set pair [expr {2 * $::trunk_width + $::trunk_gap}]
    set west_centre [expr {[microns [[outline u_part0] xMin]] / 2}]
    set east_centre [expr {([microns [[outline u_part1] xMax]] + $die_width) / 2}]
    set spacing [on_grid [expr {($east_centre - $west_centre) / 2}]]
    set centres [list $west_centre [expr {$west_centre + $spacing}] $east_centre]
    set lefts [lmap centre $centres {on_grid [expr {$centre - $pair / 2}]}]
    list $centres $spacing $lefts
}
