source flow/common/kit.tcl
source flow/common/cells.tcl
source flow/common/checks.tcl
source flow/partition/settings.tcl
source flow/partition/pin_order.tcl

read_kit_lef
read_kit_liberty
read_verilog $::env(NETLIST)
link_design ppc_partition
read_constraints $::env(SDC)
set_layout_rc
set_layout_dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
# The core holds the synthesized cells, with every flop at its scan size, and the four
# SRAMs at the start utilization. Its width is two SRAMs and the throat.
set plain_master [[ord::get_db] findMaster $::plain_flop]
set scan_master [[ord::get_db] findMaster $::scan_flop]
set scan_growth [expr {([$scan_master getWidth] - [$plain_master getWidth]) * [$scan_master getHeight]}]
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getName] eq $::plain_flop} {
            set cell_area [expr {$cell_area + $scan_growth}]
        }
    }
}
set cell_area [expr {$cell_area / $dbu / $dbu}]
set macro_area [expr {$macro_area / $dbu / $dbu}]

set sram [[ord::get_db] findMaster $::sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]
set core_area [expr {($cell_area + $macro_area) / $::utilization}]
set sites [expr {int(ceil((2 * $sram_width + $::throat_width) / $::site_width))}]
set core_width [expr {$sites * $::site_width}]
set rows [expr {int(ceil($core_area / $core_width / $::row_height))}]
set core_height [expr {$rows * $::row_height}]
puts [format "core: %.0f um2 of cells with scan, %.0f um2 of SRAM, %.2f x %.2f um" \
    $cell_area $macro_area $core_width $core_height]

set core_lx $::core_margin_x
set core_ly $::core_margin_y
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
initialize_floorplan -site $::site \
    -die_area [list 0 0 [expr {$core_ux + $::core_margin_x}] [expr {$core_uy + $::core_margin_y}]] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]

# TRACKS
# Metal1 to Metal5 on the cells' own grid, 0.48 um across and 0.42 um along the rows.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_routing_layer-$::max_routing_layer

# SRAMS
proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}
set center_x [expr {($core_lx + $core_ux) / 2.0}]
set places [dict create \
    south_west [list [snap [expr {$center_x - $::macro_halo - $sram_width}] $::site_width] $core_ly] \
    south_east [list [snap [expr {$center_x + $::macro_halo}] $::site_width] $core_ly] \
    north_west [list $core_lx [snap [expr {$core_uy - $sram_height}] 0.005]] \
    north_east [list [snap [expr {$core_ux - $sram_width}] 0.005] [snap [expr {$core_uy - $sram_height}] 0.005]]]
foreach entry $::macro_plan {
    lassign $entry pattern side orientation
    set found [lsearch -all -inline -glob [lmap inst $macros {$inst getName}] $pattern]
    if {[llength $found] != 1} {
        error "floorplan: [llength $found] SRAMs match $pattern"
    }
    place_macro -macro_name [lindex $found 0] -location [dict get $places $side] \
        -orientation $orientation -exact
}
check_macros

# HALOS
# No rows and no cells within the halo, so that global placement keeps out as well.
cut_rows -halo_width_x $::macro_halo -halo_width_y $::macro_halo
foreach inst $macros {
    set box [$inst getBBox]
    set region [list [expr {max($core_lx, double([$box xMin]) / $dbu - $::macro_halo)}] \
        [expr {max($core_ly, double([$box yMin]) / $dbu - $::macro_halo)}] \
        [expr {min($core_ux, double([$box xMax]) / $dbu + $::macro_halo)}] \
        [expr {min($core_uy, double([$box yMax]) / $dbu + $::macro_halo)}]]
    create_blockage -region $region -inst [$inst getName]
}

# PORT THROAT
# No blockage holds the throat's density down: the placers took a partial one as nearly
# full, and the port registers ended 300 um and more from their pins. The placement
# density keeps the band under its limit, which the floorplan checks measure.
set throat_lx [expr {$core_lx + $sram_width + $::macro_halo}]
set throat_ux [expr {$core_ux - $sram_width - $::macro_halo}]

# PINS
# Spread evenly over the throat on Metal2 and Metal4 in turn, each on a track.
set die_uy [expr {$core_uy + $::core_margin_y}]
set pitch [expr {($throat_ux - $throat_lx) / [llength $::pin_order]}]
set index 0
foreach pin $::pin_order {
    if {[$block findBTerm $pin] eq "NULL"} {
        error "floorplan: the netlist has no port $pin"
    }
    set x [snap [expr {$throat_lx + ($index + 0.5) * $pitch}] 0.48]
    set layer [lindex $::pin_layers [expr {$index % [llength $::pin_layers]}]]
    place_pin -pin_name $pin -layer $layer -location [list $x $die_uy] -pin_size $::pin_size \
        -force_to_die_boundary
    incr index
}
set placed_pins [llength $::pin_order]
set ports [llength [$block getBTerms]]
if {$placed_pins != $ports} {
    error "floorplan: the pin order holds $placed_pins of $ports ports"
}

write_db $::env(RESULT)
