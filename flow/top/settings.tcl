# FLOORPLAN
set ::margin 60.0                   ;# west and east, for the supply and clock trunks
set ::channel_limit 60.0            ;# between the west and east partition columns
set ::spine_height 300.0
set ::partition_plan {
    u_part0 south west R0
    u_part1 south east R0
    u_part2 north west MX
    u_part3 north east MX
}

# SPINE REGIONS
# A unit's region grows past its least width until its cells fill no more than
# region_fill of it, and the units together take at most spine_use of the spine's length.
set ::middle_width 800.0
set ::end_width 100.0               ;# least width of the west and east end regions
set ::region_fill 0.50
set ::spine_use 0.85
# The call credits sit with the slot issue that spends them, and return from the FIFOs.
set ::spine_units {
    west   {u_intake.* u_load.* u_call.credit*}
    east   {u_drain.* u_call.*}
    middle {u_estimator.* u_solver.* u_regs.* u_coef.* u_bridge_core.* u_bridge_reg.*}
}

# The receive FIFOs of the drain and call links sit with the link registers at each
# throat, and their merge stages and the merge at the east end.
set ::link_units {
    u_part0 {u_link0.* {u_drain.gen_fifo\[0\].*} {u_call.gen_fifo\[0\].*}}
    u_part1 {u_link1.* {u_drain.gen_fifo\[1\].*} {u_call.gen_fifo\[1\].*}}
    u_part2 {u_link2.* {u_drain.gen_fifo\[2\].*} {u_call.gen_fifo\[2\].*}}
    u_part3 {u_link3.* {u_drain.gen_fifo\[3\].*} {u_call.gen_fifo\[3\].*}}
}

# PINS
set ::pin_hor_layers {Metal3 Metal5}
set ::pin_ver_layers {Metal2 Metal4}
set ::pin_sides {
    left   {in_valid in_ready in_data[*] load_valid load_ready load_data[*] core_rst_n}
    right  {drain_valid drain_ready drain_data[*] call_valid call_ready call_data[*]}
    top    {csr_* reg_clk reg_rst_n}
    bottom {scan_en test_mode scan_in[*] scan_out[*]}
}
set ::clock_pin core_clk

# ROUTING
set ::min_routing_layer Metal1
set ::max_routing_layer TopMetal1
set ::supply_layer TopMetal2

# POWER GRID
set ::rail_width 0.44
set ::trunk_width 26.0              ;# per rail, at least 25 for the drop budget
set ::trunk_gap 4.0
set ::spine_strap_width 6.0
set ::spine_strap_gap 4.0
set ::spine_strap_pitch 100.0       ;# about; made to fit the trunk spacing
set ::strap_width 10.0
set ::strap_gap 5.0
set ::strap_pitch 50.0              ;# about; made to fit the die height
set ::strap_edge 2.0
set ::tap_length 20.0

# PLACEMENT
set ::place_density 0.60
