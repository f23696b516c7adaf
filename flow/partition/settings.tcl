# FLOORPLAN
set ::utilization 0.52
set ::throat_width 400.0            ;# port throat between the bank 1 SRAMs
set ::throat_depth 130.0            ;# port register band behind the throat
set ::throat_density 65             ;# percent, most that the placed cells may fill there
set ::macro_halo 10.0
set ::core_margin_x 4.8             ;# ten sites, on the Metal2 and Metal4 track grid
set ::core_margin_y 3.78            ;# one row, on the Metal1, Metal3 and Metal5 track grid
set ::row_height 3.78
set ::site_width 0.48

# MACROS
# name pattern, row, orientation: bank 0 on the south edge and bank 1 on the spine edge,
# each with its pin edge turned into the logic band.
set ::macro_plan {
    {*bank0_lo* south_west MX}
    {*bank0_hi* south_east MX}
    {*bank1_lo* north_west R0}
    {*bank1_hi* north_east R0}
}

# PINS
set ::pin_layers {Metal2 Metal4}
set ::pin_size {0.20 0.80}

# ROUTING
set ::min_routing_layer Metal1
set ::max_routing_layer Metal5

# POWER GRID
set ::rail_width 0.44
set ::strap_layer Metal5
set ::pin_strap_layer TopMetal1
set ::pin_strap_width 6.0
set ::pin_strap_pitch 80.0
set ::sram_strap_width 2.2
set ::sram_strap_pitch 9.0

# PLACEMENT
set ::place_density 0.60

# SCAN
set ::scan_chains 4
set ::scan_band 20.0                ;# row band height of the serpentine order
set ::sync_first_stages {*sync*stage1*}
