source flow/top/design.tcl

# SPINE AND CENTRE CHANNEL
# Pins go only where no partition lies behind the edge: the spine ends west and east,
# and the centre channel north and south.
set spine_low [microns [[outline u_part0] yMax]]
set spine_high [microns [[outline u_part2] yMin]]
set channel_low [microns [[outline u_part0] xMax]]
set channel_high [microns [[outline u_part1] xMin]]
set west_margin [microns [[outline u_part0] xMin]]
set edge_gap 2.0
set spans [dict create \
    left [format "%.2f-%.2f" [expr {$spine_low + $edge_gap}] [expr {$spine_high - $edge_gap}]] \
    right [format "%.2f-%.2f" [expr {$spine_low + $edge_gap}] [expr {$spine_high - $edge_gap}]] \
    top [format "%.2f-%.2f" [expr {$channel_low + $edge_gap}] [expr {$channel_high - $edge_gap}]] \
    bottom [format "%.2f-%.2f" [expr {$channel_low + $edge_gap}] [expr {$channel_high - $edge_gap}]]]

# CORE CLOCK
# The clock enters at the southwest corner, under the west supply trunks, and its trunk
# runs north in the west margin to the spine.
place_pin -pin_name $::clock_pin -layer [lindex $::pin_ver_layers 0] \
    -location [list [expr {$west_margin / 2}] 0] -force_to_die_boundary

# SIDES
foreach {side patterns} $::pin_sides {
    set_io_pin_constraint -pin_names [get_ports $patterns] -region $side:[dict get $spans $side]
}

# The buses keep their bit order along the edge, so the spine registers line up with them.
# The register port's buses are left unordered: the channel's stretch between the via
# stacks below would not take one of them whole.
foreach bus {in_data load_data drain_data call_data} {
    set_io_pin_constraint -pin_names [get_ports $bus\[*\]] -group -order
}

# The port buffers' rows at the channel's ends join each centre trunk through one narrow
# via stack a rail, whose pads reach the die edge on the outermost rails. Pins keep clear
# of those stacks.
lassign [trunk_plan] centres spacing lefts
set excluded {}
foreach rail {0 1} {
    set centre [expr {[lindex $lefts 0] + $spacing + $rail * ($::trunk_width + $::trunk_gap) + $::trunk_width / 2}]
    set low [expr {$centre - $::spine_strap_width / 2 - $::pin_stack_clearance}]
    set high [expr {$centre + $::spine_strap_width / 2 + $::pin_stack_clearance}]
    foreach side {top bottom} {
        lappend excluded -exclude [format "%s:%.2f-%.2f" $side $low $high]
    }
}
place_pins -hor_layers $::pin_hor_layers -ver_layers $::pin_ver_layers -corner_avoidance 20 {*}$excluded

write_db $env(RESULT)
