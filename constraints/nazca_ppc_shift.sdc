# CLOCKS
# The tester shifts both domains at 25 MHz.
create_clock -name core_clk -period 40.0 [get_ports core_clk]
create_clock -name reg_clk -period 40.0 [get_ports reg_clk]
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
# Shift mode: every flop takes its scan input, clock gates are open and the
# reset synchronizers are bypassed by the raw pins.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# CORE_CLK INTERFACES
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# scan chains of the partitions and the top's core chains
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 26} {incr chain} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 10.0 [get_ports $core_scan_in]
set_input_delay {*}$core -min 0.0 [get_ports $core_scan_in]
set_output_delay {*}$core -max 10.0 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0.0 [get_ports $core_scan_out]

# functional streams
# They keep their functional budgets, so that the port registers stay timed in shift.
set_input_delay {*}$core -max 3.2 [get_ports {in_valid in_data[*] call_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data[*] call_ready}]
set_output_delay {*}$core -max 3.2 [get_ports {in_ready call_valid call_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {in_ready call_valid call_data[*]}]
set_input_delay {*}$core -max 3.6 [get_ports {load_valid load_data[*] drain_ready}]
set_input_delay {*}$core -min 0.0 [get_ports {load_valid load_data[*] drain_ready}]
set_output_delay {*}$core -max 3.6 [get_ports {load_ready drain_valid drain_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {load_ready drain_valid drain_data[*]}]

# REG_CLK INTERFACES
set reg [at_mean_arrival reg_clk]

# reg_clk scan chain
set_input_delay {*}$reg -max 10.0 [get_ports {scan_in[26]}]
set_input_delay {*}$reg -min 0.0 [get_ports {scan_in[26]}]
set_output_delay {*}$reg -max 10.0 [get_ports {scan_out[26]}]
set_output_delay {*}$reg -min 0.0 [get_ports {scan_out[26]}]

# register port, with its functional budget as above
set_input_delay {*}$reg -max 9.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$reg -min 0.0 [get_ports {csr_req csr_write csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$reg -max 9.0 [get_ports {csr_ack csr_rdata[*]}]
set_output_delay {*}$reg -min 0.0 [get_ports {csr_ack csr_rdata[*]}]

# CLOCK CROSSINGS
# Each chain stays in one domain, but the handshake paths between the domains remain
# in the netlist. They are bounded as in functional mode: 7.0 ns, no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# The acknowledge, the read data and the core-in-reset level cross back the same way.
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# RESETS
# In shift the raw resets clear every flop directly, asynchronously to the scan clocks,
# so they get a bound on their wires instead of a clocked budget, and no hold check.
set_max_delay 7.0 -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]
# In test mode each partition takes core_rst_n raw, so its reset pin is bounded the same
# way, with 3.0 ns of the 7.0 ns to every flop; the partition's own constraints take 4.0 ns.
set_max_delay 3.0 -ignore_clock_latency -to [get_pins {u_part*/core_rst_n}]
set_false_path -hold -to [get_pins {u_part*/core_rst_n}]
