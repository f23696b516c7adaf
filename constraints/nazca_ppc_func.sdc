# CLOCKS
create_clock -name core_clk -period 7.14 [get_ports core_clk]
create_clock -name reg_clk -period 20.0 [get_ports reg_clk]
set_clock_uncertainty -setup 0.2 [get_clocks {core_clk reg_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk reg_clk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# TEST CONTROLS
# Functional mode holds scan and the reset bypass off. The shift mode times the other value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# intensity in, from the adjacent image-analysis block
set_input_delay {*}$core -max 3.2 [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max 3.2 [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# history load, from the DMA across the die
set_input_delay {*}$core -max 3.6 [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core -max 3.6 [get_ports load_ready]
set_output_delay {*}$core -min 0.0 [get_ports load_ready]

# history drain, to the DMA across the die
set_input_delay {*}$core -max 3.6 [get_ports drain_ready]
set_input_delay {*}$core -min 0.0 [get_ports drain_ready]
set_output_delay {*}$core -max 3.6 [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {drain_valid drain_data[*]}]

# call out
set_input_delay {*}$core -max 3.2 [get_ports call_ready]
set_input_delay {*}$core -min 0.0 [get_ports call_ready]
set_output_delay {*}$core -max 3.2 [get_ports {call_valid call_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {call_valid call_data[*]}]

# scan chains of the partitions and the top's core chains
# In functional mode the chain ends carry flop outputs only. They get a quarter of
# the period on each side, the share they have in shift.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 1.8 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 1.8 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

# REG_CLK INTERFACES
set reg [at_mean_arrival reg_clk]

# register port, four-phase on reg_clk
set_input_delay {*}$reg -max 9.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg -max 9.0 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {csr_ack csr_rdata[*]}]

# reg_clk scan chain, a quarter of the period on each side as above
set_input_delay {*}$reg -max 5.0 [get_ports {scan_in[26]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[26]}]
set_output_delay {*}$reg -max 5.0 [get_ports {scan_out[26]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[26]}]

# CLOCK CROSSINGS
# The register port reaches core_clk through a four-phase handshake: request and acknowledge
# levels pass two-flop synchronizers, and address, data and direction are held stable while
# they do. Every path between the clocks is such a crossing, so each is bounded to 7.0 ns
# of wire and logic, and has no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge, the read data and the core-in-reset level cross back the same way.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# Both resets are asserted asynchronously and released through a synchronizer in their own
# domain, so they get a bound on their wires instead of a clocked budget, and no hold check.
# core_rst_n also reaches the register port's synchronizer of the core reset on reg_clk.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# The partitions' reset pins come from the top's core_clk synchronizer, so their release is
# a core_clk path with the recovery and removal checks of the partitions' views.
