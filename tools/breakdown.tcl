# HIERARCHY
# Every module stays, with logic still optimized across its borders, so that the cells of
# each unit can be counted. All other settings are those of the synthesis script.
set_keep_hierarchy -all -across

source tools/synth.tcl
