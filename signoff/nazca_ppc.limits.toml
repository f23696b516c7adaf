# nazca_ppc: the top level, four partitions and the spine
kind = "block"
kit = "ihp-sg13g2"
cells = 24000                  # ceiling: twice the top's own estimate of 12,000

[limits]
ir_drop_pct = 1.3              # the top's share of 2% at 1.25x workload power (partition 0.3%)

[timing]
max_delay_ns = 7.0             # register-port crossings and asynchronous resets

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.14               # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0               # 50 MHz, asynchronous to core_clk
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on both clock pins
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "in_*"                  # intensity in, from the adjacent image-analysis block
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "load_*"                # history load, from the DMA across the die
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "drain_*"               # history drain, to the DMA across the die
modes = ["func"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "call_*"                # call out
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "csr_*"                 # register port on reg_clk
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_*"                # scan ports, a quarter of the shift period each side
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"                     # clocks, resets and test_mode
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true

[[goal]]
figure = "bench_clusters_per_kcycle"   # FIGURE clusters_per_kcycle from the workload run
min = 1000

[[goal]]
figure = "bench_call_latency_cycles"   # FIGURE call_latency_cycles: worst intensity-in to call-out of the workload run
max = 24

[[goal]]
figure = "die_area_um2"        # die at RTL freeze: 4,137.12 x 1,814.40 um, four 52% partitions, 60 um channel
max = 7507000
