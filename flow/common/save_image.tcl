source flow/common/kit.tcl
read_kit_lef
read_def $::env(DEF)

save_image -resolution 1.0 $::env(IMAGE)
