# PIN ORDER
# West to east across the port throat, in step with the spine: intake and load at its
# west end, drain and call merge at its east end, the estimator near the middle. The
# clock sits at the middle of the throat, where the top's H tree ends.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set ::pin_order [concat \
    in_valid in_ready [bus in_data 67] \
    load_valid load_ready [bus load_data 137] \
    bank_drain_valid bank_drain_id \
    [bus scan_in 4] core_rst_n scan_en test_mode \
    core_clk \
    [bus scan_out 4] \
    coef_valid [bus coef_addr 5] [bus coef_data 10] \
    est_valid [bus est_data 37] \
    drain_valid drain_ready [bus drain_data 128] \
    call_valid [bus call_data 33] \
]
