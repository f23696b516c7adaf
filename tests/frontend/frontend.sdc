create_clock -name reg_clk -period 20.0 [get_ports clk]
set_input_delay 2.0 -clock reg_clk [get_ports {csr_* core_ack core_active core_read_data*}]
set_output_delay 2.0 -clock reg_clk [get_ports {csr_ack csr_rdata* request held_*}]
