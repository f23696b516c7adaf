# PICTURE OF THE PLACED TOP
# Drawn by OpenROAD from the DEF, because its reader cannot take the router's database.
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(PARTITION_LEF)
read_def $env(DEF)

set width 2400
if {[info exists ::env(WIDTH)]} {
    set width $::env(WIDTH)
}

# Cells, partitions, regions and pins; wires stay hidden.
# Without the detailed view the viewer drops every cell less than about a pixel tall, and
# at 900 pixels across the die (4.6 um a pixel) that is every cell of the spine.
save_image -width $width \
    -display_option {Nets/Signal false} \
    -display_option {Nets/Clock false} \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/Metal1 false} \
    -display_option {Layers/Metal2 false} \
    -display_option {Layers/Metal3 false} \
    -display_option {Layers/Metal4 false} \
    -display_option {Layers/Metal5 false} \
    -display_option {Misc/Regions true} \
    -display_option {{Misc/Detailed view} true} \
    $env(IMAGE)
