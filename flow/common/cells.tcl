# CELL ROLES
set ::sram_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::plain_flop sg13g2_dfrbpq_1
set ::scan_flop sg13g2_sdfrbpq_1
set ::port_buffer sg13g2_buf_2
set ::site CoreSite

# Layout keeps to the plain flop and its scan twin, and leaves latches, three-state
# drivers and the kit's second clock gate alone. Delay cells stay free for hold repair.
set ::dont_use_layout {
    sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdfrbp_* sg13g2_sdfrbpq_2
    sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
    sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_*
}

proc set_layout_dont_use {} {
    set_dont_use $::dont_use_layout
}

# WIRES
# Layer values fitted by the platform of the open flow.
proc set_layout_rc {} {
    source $::env(PLATFORM_DIR)/setRC.tcl
}
