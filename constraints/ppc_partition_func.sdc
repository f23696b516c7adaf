# CLOCKS
create_clock -name core_clk -period 7.14 [get_ports core_clk]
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
# Functional mode holds scan and the reset bypass off. The shift mode times the other value.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.02 [all_outputs]
set_max_fanout 8 [current_design]

# LINK BUDGETS
# Every link to the top is registered at both ends. The top's side takes its register (0.5 ns),
# the spine-to-throat wire of up to 500 um with repeaters (0.6 ns) and the skew between its
# H leg and the partition tree (0.8 ns), 1.9 ns, rounded up to 2.5 ns on each side of the pin.
# That leaves the partition 4.4 ns of the 7.14 ns period for its pin-side register.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set link_budget 2.5

# intensity in
set_input_delay {*}$core -max $link_budget [get_ports {in_valid in_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {in_valid in_data[*]}]
set_output_delay {*}$core -max $link_budget [get_ports in_ready]
set_output_delay {*}$core -min 0.0 [get_ports in_ready]

# history load
set_input_delay {*}$core -max $link_budget [get_ports {load_valid load_data[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {load_valid load_data[*]}]
set_output_delay {*}$core -max $link_budget [get_ports load_ready]
set_output_delay {*}$core -min 0.0 [get_ports load_ready]

# history drain
set_input_delay {*}$core -max $link_budget [get_ports drain_ready]
set_input_delay {*}$core -min 0.0 [get_ports drain_ready]
set_output_delay {*}$core -max $link_budget [get_ports {drain_valid drain_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {drain_valid drain_data[*]}]

# calls and estimator samples
set_output_delay {*}$core -max $link_budget [get_ports {call_valid call_data[*] est_valid est_data[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {call_valid call_data[*] est_valid est_data[*]}]

# coefficients and bank control
set_input_delay {*}$core -max $link_budget [get_ports {coef_valid coef_addr[*] coef_data[*] bank_drain_valid bank_drain_id}]
set_input_delay {*}$core -min 0.0 [get_ports {coef_valid coef_addr[*] coef_data[*] bank_drain_valid bank_drain_id}]

# scan chains, registered at both ends like the links
set_input_delay {*}$core -max $link_budget [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0.0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max $link_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0.0 [get_ports {scan_out[*]}]

# RESET
# core_rst_n is asserted asynchronously and released through the local synchronizer, so
# it gets a bound on its wire instead of a clocked budget, and no hold check. The block's
# 7.0 ns from its port to every flop is split 3.0 ns for the top and 4.0 ns here.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
