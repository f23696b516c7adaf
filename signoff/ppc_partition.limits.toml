# ppc_partition: one of the four identical hardened partitions of nazca-ppc
kind = "block"
kit = "ihp-sg13g2"
cells = 32000                  # ceiling: twice the partition's estimate of 16,000

[limits]
ir_drop_pct = 0.3              # the partition's share of 2% at 1.25x workload power (top 1.3%)

[timing]
max_delay_ns = 7.0             # asynchronous reset input

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.14               # 140 MHz
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.2]

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[decks]
density = true

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 1,978.56 x 706.86 um from 52% start utilization
max = 1399000
