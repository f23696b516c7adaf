source flow/common/kit.tcl
read_kit_lef
read_def $::env(DEF)

set resolution 1.0
if {[info exists ::env(RESOLUTION)]} {
    set resolution $::env(RESOLUTION)
}
save_image -resolution $resolution $::env(IMAGE)
