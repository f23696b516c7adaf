# SPARE GROUPS
# Each group is a set of tied-off gates and one plain flop on the core clock, on a grid
# that keeps every flop within reach of a spare flop. More groups go where one is not.
set ::spare_pitch_x 200.0
set ::spare_pitch_y 125.0
set ::spare_reach 140.0             ;# Manhattan, under the 150 um target for later legalization
set ::spare_gates {sg13g2_nand2_2 sg13g2_nor2_2 sg13g2_inv_2 sg13g2_mux2_1}
set ::spare_flop sg13g2_dfrbpq_1

# CLOCK TREE
set ::clock_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::clock_root_buffer sg13g2_buf_16
set ::clock_cluster_size 8          ;# the kit's fanout limit
set ::clock_max_skew 0.15
set ::sram_clock_lead 0.55          ;# SRAM clock pin ahead of its capture flops
set ::sram_clock_window 0.05        ;# most that the lead may exceed its aim
set ::sram_branch_buffer sg13g2_buf_16
set ::sram_branch_step 500.0        ;# repeater distance on an SRAM clock branch
set ::sram_delay_buffer sg13g2_buf_2
set ::sram_trim_buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_dlygate4sd1_1
    sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set ::sram_trim_low 0.51            ;# lead window on global routes, slow corner
set ::sram_trim_high 0.56
set ::sram_eco_window {0.52 0.58}   ;# extracted, where the routed layout is sized again
set ::sram_lead_limits {0.5 0.6}    ;# extracted, slow corner

# TIMING REPAIR
set ::hold_margin 0.1               ;# hold into the SRAMs at the fast corner
set ::shift_setup_margin 0.3        ;# raw reset to every flop in shift, which routing slows

# PORT BUFFERS
# Loads that may sit on an input port's own net: buffers and the hold repair's delay
# cells, which are buffers too. A port register is not among them: the sign-off wants a
# buffer between it and the port, and most ports have the hold repair's delay cell there
# already. Any other load gets a port buffer ahead of the net's loads.
set ::port_safe_loads {^sg13g2_(buf_[0-9]+|dlygate4sd[1-3]_1)$}

# ANTENNAS
set ::antenna_diode sg13g2_antennanp
set ::antenna_ratio_margin 30       ;# percent below the LEF's ratios

# DECAP
# The kit's decap cells carry no capacitance in Liberty, so the target counts their area.
set ::decap_cells {sg13g2_decap_8 sg13g2_decap_4}
set ::decap_share 0.055             ;# of standard-cell area, over the 5% required

# FILL
set ::fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# EXTRACTION
set ::extraction_rules IHP_rcx_patterns.rules
