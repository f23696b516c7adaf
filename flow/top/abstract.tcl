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
