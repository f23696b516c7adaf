source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/top/settings.tcl

# ROUTED TOP AT ONE CORNER
# One corner a session, as for the partition's views, so that every view keeps its own
# clock-to-output. The partitions are timed by their own views of the same corner.
foreach library $::env(CORNER_LIBS) {
    read_liberty $library
}
read_db $::env(SOURCE)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_layout_rc
extract_parasitics -for_timing -ext_model_file $::env(PLATFORM_DIR)/$::extraction_rules

# VIEWS
write_timing_model -library_name nazca_ppc_$::env(CORNER) -cell_name nazca_ppc $::env(RESULT)
if {[info exists ::env(LEF)]} {
    write_abstract_lef $::env(LEF)
}
