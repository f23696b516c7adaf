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

# PORT BUFFERS
# Every signal pin has a buffer beside it, placed and fixed ahead of global placement: an
# input's only load, an output's only driver. A clock pin drives its tree's root buffer
# there instead. The register port and test pins in the centre channel get rows of their
# own at the die's north and south edges.
set ::pin_buffer sg13g2_buf_4
set ::clock_root_buffer sg13g2_buf_16
set ::island_rows 8
set ::pin_stack_clearance 1.0       ;# um from a pin to a channel rail's via stack
set ::pin_buffer_reach 25.0        ;# um, pin centre to buffer centre, the specification's bound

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
set ::strap_width 9.0
set ::strap_gap 5.0                 ;# the wide-metal spacing; a 23 um pair leaves the partitions room for fill
set ::tap_length 20.0
set ::tap_clearance 5.0             ;# um from a tap's finger to the cut strap of the other rail

# PLACEMENT
set ::place_density 0.60

# SCAN
# Chains by the clock port that reaches their flops; the partitions' chains pass through
# scan_in[15:0] and scan_out[15:0].
set ::scan_chains {
    core_clk {16 17 18 19 20 21 22 23 24 25}
    reg_clk  {26}
}
set ::scan_band 20.0                ;# column width of the serpentine order
set ::sync_first_stages {*sync.stage1* *reset.stage1*}

# CLOCK TREE
# Trunk and H of placed buffers, one every trunk_step along the way; the tree builder
# then makes the leaf trees under the four H legs, behind the clock gates and of reg_clk.
set ::trunk_buffer sg13g2_buf_16
set ::trunk_step 300.0
set ::leaf_cluster 8                ;# sinks a leaf buffer drives, the kit's fanout limit
set ::leaf_max_skew 0.25            ;# ns, within one leg
set ::pin_buffer_gap 8.0            ;# um from a partition's clock pin to its buffer
# Leg balance: delay cells with their rough delay in ns at the slow corner, largest first.
set ::balance_cells {sg13g2_dlygate4sd3_1 0.60 sg13g2_dlygate4sd1_1 0.30 sg13g2_buf_4 0.10 sg13g2_buf_2 0.08}
set ::balance_tolerance 0.04        ;# ns
set ::balance_most_cells 12

# TIMING REPAIR
set ::setup_margin 0.05             ;# ns, for the routed wires to come
set ::hold_margin 0.05              ;# ns; 0.03 left nothing at sign-off
set ::shift_setup_margin 0.3        ;# ns on the raw reset tree, which routing makes 0.3 ns slower

# SPARES, DIODES AND DECAP
set ::spare_cells {sg13g2_dfrbpq_1 sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_4 sg13g2_buf_4 sg13g2_mux2_1 sg13g2_a21oi_1}
set ::spare_tie sg13g2_tielo
set ::spare_tie_fanout 8
set ::spare_reach 150.0             ;# um, farthest flop from a group
set ::spare_slack 0.9               ;# share of the reach that the lattice spends, for legalization
set ::spare_group_half 20.0          ;# um, about half a group's row width
set ::antenna_diode sg13g2_antennanp
set ::decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set ::decap_share 0.055
set ::decap_least 5.0               ;# percent of the standard cells' area
set ::supply_volts 1.08             ;# slow corner

# GLOBAL ROUTE
set ::route_adjustments {Metal2 0.4 Metal3 0.2 Metal4 0.15 Metal5 0.15 TopMetal1 0.15}
set ::route_setup_limit 0.1         ;# ns of setup miss from which detailed routing does not start
set ::route_iterations 100          ;# rounds against overflow, all of them

# DETAILED ROUTE
set ::route_time_limit 3600         ;# s, after which routing stops with markers left
set ::trim_tolerance 0.01           ;# ns between partition clock pins left untrimmed
set ::trim_cells {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}   ;# sizes a branch's last delay cell may take
set ::extraction_rules IHP_rcx_patterns.rules

# ECO ON THE ROUTED WIRES
set ::eco_setup_margin 0.1          ;# ns, on the sign-off's corner scaling of the extraction
set ::output_hold_allowance 0.1     ;# ns more hold at the core_clk outputs, for the flat reference

# FILL
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
