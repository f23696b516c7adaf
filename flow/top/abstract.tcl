source flow/common/kit.tcl
source flow/common/cells.tcl

# PARTITION AT ONE CORNER
# One corner a session: with several loaded, every view takes the slow clock-to-output
# and hides hold misses at the top.
read_db $env(SOURCE)
foreach library $env(CORNER_LIBS) {
    read_liberty $library
}
read_sdc $env(SDC)
set_layout_rc
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ppc_partition_$env(CORNER) -cell_name ppc_partition $env(RESULT)
if {[info exists env(LEF)]} {
    write_abstract_lef $env(LEF)
}

# RESET PIN
# In functional mode core_rst_n reaches only the reset pins of the partition's synchronizer,
# but the model writes their recovery and removal checks as setup and hold. A data pin with
# an unclocked arrival counts as an unconstrained endpoint at the top, so the checks get
# their own kinds back.
set reset_pin core_rst_n
set channel [open $env(RESULT)]
set model [read $channel]
close $channel
set start [string first "pin(\"$reset_pin\")" $model]
if {$start < 0} {
    error "abstract: the model has no pin $reset_pin"
}
set next [string first "pin(" $model [expr {$start + 1}]]
if {$next < 0} {
    set next [string length $model]
}
set group [string range $model $start [expr {$next - 1}]]
set checks [regexp -all {timing_type : (setup|hold)_rising;} $group]
if {$checks == 0} {
    error "abstract: the model gives $reset_pin no setup or hold check"
}
set group [string map {"timing_type : setup_rising;" "timing_type : recovery_rising;"
    "timing_type : hold_rising;" "timing_type : removal_rising;"} $group]
set channel [open $env(RESULT) w]
puts -nonewline $channel [string replace $model $start [expr {$next - 1}] $group]
close $channel
puts "abstract: $checks checks of $reset_pin written as recovery and removal"
