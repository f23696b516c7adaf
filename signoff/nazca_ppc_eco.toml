include = "signoff/nazca_ppc.limits.toml"
design = "designs/nazca_ppc_eco.json"

# RELEASE 1.2
# The top's layout is release 1.1's final one, unchanged; its GDS holds the partition of
# the metal-only ECO, whose views it is timed with.
[files]
synth = "build/eco/synth/top/nazca_ppc.v"
def = "build/eco/top/final/nazca_ppc.def"
gds = "build/eco/top/final/nazca_ppc.gds"

[frozen]
start = "build/top/final/nazca_ppc.def"
keep = ["netlist", "placement", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "the top of release 1.2 is release 1.1's final top; only the partitions' metal changes"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ppc_partition"
lef = "build/eco/partition/views/ppc_partition.lef"
gds = "build/eco/partition/final/ppc_partition.gds"
lib = { slow = "build/eco/partition/views/ppc_partition_slow.lib", typical = "build/eco/partition/views/ppc_partition_typ.lib", fast = "build/eco/partition/views/ppc_partition_fast.lib" }
report = "build/signoff/ppc_partition_eco/report.json"

[[mode]]
name = "func"
sdc = ["constraints/nazca_ppc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nazca_ppc_shift.sdc"]

# PORT BUDGETS OUTSIDE THE LOCKED ONES
# Scan ports in functional mode, and the functional ports in shift mode at their
# functional budgets.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 1.8]
output_ns = [0.0, 1.8]

[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "call_*"
modes = ["shift"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

[[timing.port]]
name = "load_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "drain_*"
modes = ["shift"]
input_ns = [0.0, 3.6]
output_ns = [0.0, 3.6]

[[timing.port]]
name = "csr_*"
modes = ["shift"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "other"
from = ["core_rst_n"]
to = ["u_part*.core_rst_n"]
modes = ["func"]
reason = "each partition releases core_rst_n through its own synchronizer, which the partition's own sign-off checks as a reset crossing"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a synchronizer in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_reg.request", "u_bridge_core.ack", "u_bridge_core.active"]
reason = "four-phase request and acknowledge levels and the core-active level"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_reg.held_write", "u_bridge_reg.held_address", "u_bridge_reg.held_data", "u_bridge_core.read_data"]
reason = "held stable while the request or acknowledge level that qualifies them is up"

# POWER
[power]
workload = "+case=workload +workload"
sources.VDD = [["TopMetal2", 15.00, 6.65], ["TopMetal2", 2053.56, 6.65], ["TopMetal2", 4092.12, 6.65], ["TopMetal2", 15.00, 1793.75], ["TopMetal2", 2053.56, 1793.75], ["TopMetal2", 4092.12, 1793.75]]
sources.VSS = [["TopMetal2", 45.00, 20.65], ["TopMetal2", 2083.56, 20.65], ["TopMetal2", 4122.12, 20.65], ["TopMetal2", 45.00, 1807.75], ["TopMetal2", 2083.56, 1807.75], ["TopMetal2", 4122.12, 1807.75]]

# FAULTS FOR THE OWN CHECKS
# Each damages a copy of the routed build, so each is planted only at a release. The
# clock report runs with its final DEF taken as up to date, so that make starts no layout
# stage in the copy. It reads only the netlists and parasitics.
[[fault]]
name = "clock_leg_resistive"
build = "python3 tests/faults/resistive_clock_pin.py build/eco/top/final/nazca_ppc.spef u_part3:core_clk --ohms 5000"
command = "make top-clock-report-eco"
says = "CLOCK REPORT FAIL"
needs = ["build/eco/top/final/nazca_ppc.v", "build/eco/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

[[fault]]
name = "clock_pin_detached"
build = "python3 tests/faults/detach_clock_pin.py build/eco/top/final/nazca_ppc.v"
command = "make top-clock-report-eco"
says = "CLOCK REPORT FAIL"
needs = ["build/eco/top/final/nazca_ppc.v", "build/eco/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

[[fault]]
name = "scan_inputs_crossed"
build = "python3 tests/faults/cross_partition_scan_inputs.py build/eco/top/final/nazca_ppc.v"
command = "make scan-shift-eco"
says = "is reached from scan_in"
needs = ["build/eco/top/final/nazca_ppc.v", "build/eco/partition/final/ppc_partition.v"]
release = true

[[fault]]
name = "spare_groups_missing"
build = "python3 tests/faults/remove_spare_groups.py build/eco/top/final/nazca_ppc.def"
command = "make check-final-eco"
says = "FAIL  spares:reach"
needs = ["build/eco/top/final/nazca_ppc.def", "build/eco/partition/final/ppc_partition.def"]
release = true

[[fault]]
name = "pin_buffer_moved"
build = "python3 tests/faults/move_pin_buffer.py build/eco/top/final/nazca_ppc.def"
command = "make check-final-eco"
says = "FAIL  pins:buffers:input"
needs = ["build/eco/top/final/nazca_ppc.def", "build/eco/partition/final/ppc_partition.def"]
release = true

[[fault]]
name = "core_period_cut"
build = "python3 tests/faults/cut_core_period.py"
command = "make flat-timing-eco-final"
says = "FLAT TIMING FAIL func slow"
needs = ["build/eco/top/final/nazca_ppc.v", "build/eco/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

# The partition's clock arrives late inside it while its timing views stay as they were,
# so only the flat run sees the boundary paths fail.
[[fault]]
name = "partition_clock_pin_resistive"
build = "python3 tests/faults/resistive_clock_pin.py build/eco/partition/final/ppc_partition.spef core_clk --ohms 20000"
command = "make flat-timing-eco-final"
says = "FLAT TIMING FAIL func fast"
needs = ["build/eco/top/final/nazca_ppc.v", "build/eco/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

[[fault]]
name = "ir_levels_over"
build = "python3 tests/faults/raise_ir_drops.py build/signoff/nazca_ppc_eco/report.json build/signoff/ppc_partition_eco/report.json"
command = "make ir-total-eco"
says = "FAIL  ir_total"
release = true
