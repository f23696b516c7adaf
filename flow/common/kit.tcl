# LAYOUT TOOL HOOKS
# Commands that OpenROAD lacks come from the file that the make include names.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
}

# LIBRARIES
proc read_kit_lef {} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
}

proc read_kit_liberty {} {
    read_liberty $::env(CELL_LIB_SLOW)
    read_liberty $::env(SRAM_LIB_SLOW)
}
