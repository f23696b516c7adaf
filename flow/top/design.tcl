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
read_liberty $env(CELL_LIB_SLOW)
read_liberty $env(PARTITION_LIB)
if {![info exists env(SOURCE)]} {
    read_verilog $env(NETLIST)
    link_design nazca_ppc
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
