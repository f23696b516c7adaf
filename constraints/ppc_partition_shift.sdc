# CLOCKS
create_clock -name core_clk -period 40.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.2 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]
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
# reset synchronizer is bypassed by the raw pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# SCAN CHAINS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set_input_delay {*}$core -max 10.0 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 10.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# LINKS
# The functional links keep their 2.5 ns budgets, so that the port registers stay timed.
set link_budget 2.5
set link_inputs [get_ports {in_valid in_data[*] load_valid load_data[*] drain_ready coef_valid coef_addr[*] coef_data[*] bank_drain_valid bank_drain_id}]
set link_outputs [get_ports {in_ready load_ready drain_valid drain_data[*] call_valid call_data[*] est_valid est_data[*]}]
set_input_delay {*}$core -max $link_budget $link_inputs
set_input_delay {*}$core -min 0.0 $link_inputs
set_output_delay {*}$core -max $link_budget $link_outputs
set_output_delay {*}$core -min 0.0 $link_outputs

# RESET
# In shift the raw core_rst_n clears every flop directly, asynchronously to the
# scan clock, so it gets a bound on its wire instead of a clocked budget, and no hold check.
# The block's 7.0 ns from its port to every flop is split 3.0 ns for the top and 4.0 ns here.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
