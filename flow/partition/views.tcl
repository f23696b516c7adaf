source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/partition/route_settings.tcl

# ROUTED PARTITION AT ONE CORNER
# One corner a session: with several loaded, every view takes the slow clock-to-output
# and hides hold misses at the top. The clock is propagated through the built tree, and
# the wires are extracted.
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layout_rc

# CORNER PARASITICS
# Each view is written at the parasitics that sign-off times its corner with, the kit's
# cut resistance and the corner's capacitance scale. Each session extracts into a folder
# of its own, so that corners run side by side never share a file.
source flow/common/parasitics.tcl
set parasitics [file dirname $::env(RESULT)]/parasitics_$::env(CORNER)
file mkdir $parasitics
write_corner_spef $parasitics/ppc_partition $::env(CORNER)
read_spef $parasitics/ppc_partition_$::env(CORNER).spef

# VIEWS
write_timing_model -library_name ppc_partition_$::env(CORNER) -cell_name ppc_partition $::env(RESULT)
# The abstract covers each layer that the partition uses, so the top's wires stay outside
# the outline but at the pins, and never meet the partition's fill. On TopMetal1 the cover
# stops at the fill band, which leaves room for the top's supply trunks beside the
# partition.
if {[info exists ::env(LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(LEF)
    source flow/common/fill_plan.tcl
    set channel [open $::env(LEF)]
    set abstract [read $channel]
    close $channel
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set dbu [$block getDbUnitsPerMicron]
    set cover [format "RECT  0 0 %s %s ;" [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]
    set cover [string map {".0 " " " ".0 ;" " ;"} $cover]
    set band $::fill_band_topmetal1
    set inset [format "RECT  %g %g %g %g ;" $band $band \
        [expr {[$die xMax] / double($dbu) - $band}] [expr {[$die yMax] / double($dbu) - $band}]]
    set pattern "LAYER TopMetal1 ;\n     $cover"
    if {[string first $pattern $abstract] < 0} {
        error "views: the abstract has no TopMetal1 cover '$cover'"
    }
    set abstract [string map [list $pattern "LAYER TopMetal1 ;\n     $inset"] $abstract]
    set channel [open $::env(LEF) w]
    puts -nonewline $channel $abstract
    close $channel
}

# RESET PIN
# core_rst_n reaches only the reset pins of the partition's synchronizer, but the model
# writes their recovery and removal checks as setup and hold, which the top would read as
# an unconstrained data pin. The reset pin's checks get their own kinds back.
set channel [open $::env(RESULT)]
set model [read $channel]
close $channel
set start [string first {pin("core_rst_n")} $model]
if {$start < 0} {
    error "views: the model has no pin core_rst_n"
}
set next [string first "pin(" $model [expr {$start + 1}]]
if {$next < 0} {
    set next [string length $model]
}
set group [string range $model $start [expr {$next - 1}]]
set checks [regexp -all {timing_type : (setup|hold)_rising;} $group]
if {!$checks} {
    error "views: the model gives core_rst_n no setup or hold check"
}
set group [string map {"timing_type : setup_rising;" "timing_type : recovery_rising;"
    "timing_type : hold_rising;" "timing_type : removal_rising;"} $group]
set channel [open $::env(RESULT) w]
puts -nonewline $channel [string replace $model $start [expr {$next - 1}] $group]
close $channel
puts "views: $checks checks of core_rst_n written as recovery and removal"
