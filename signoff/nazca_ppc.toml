include = "signoff/nazca_ppc.limits.toml"
design = "designs/nazca_ppc.json"

# RELEASE 1.3
# The top is laid out again from its resized RTL, on the partition of release 1.2 (the
# 1.1 partition with its metal-only ECO), whose views and GDS it takes. The design holds
# that partition's patched RTL and bench, which make builds into a copy.
[files]
synth = "build/synth/top/nazca_ppc.v"
def = "build/top/final/nazca_ppc.def"
gds = "build/top/final/nazca_ppc.gds"

[[goal]]
figure = "synth_cells"
max = 20000

[[goal]]
figure = "die_area_um2"
max = 7.30e6

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ppc_partition"
lef = "build/top/views/ppc_partition.lef"
gds = "build/eco/partition/final/ppc_partition.gds"
lib = { slow = "build/top/views/ppc_partition_slow.lib", typical = "build/top/views/ppc_partition_typ.lib", fast = "build/top/views/ppc_partition_fast.lib" }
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
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, released through a synchronizer in each domain; core_rst_n through u_core_reset on core_clk, whose output releases the partitions and the top's core logic, and through u_bridge_reg.u_core_reset on reg_clk"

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
# The taps of build/top/power_taps.txt, written by the grid stage. The north taps lie at
# the north edge of the 1,731.24 um die, so their y follows the die height.
sources.VDD = [["TopMetal2", 15.00, 6.65], ["TopMetal2", 2053.56, 6.65], ["TopMetal2", 4092.12, 6.65], ["TopMetal2", 15.00, 1710.59], ["TopMetal2", 2053.56, 1710.59], ["TopMetal2", 4092.12, 1710.59]]
sources.VSS = [["TopMetal2", 45.00, 20.65], ["TopMetal2", 2083.56, 20.65], ["TopMetal2", 4122.12, 20.65], ["TopMetal2", 45.00, 1724.59], ["TopMetal2", 2083.56, 1724.59], ["TopMetal2", 4122.12, 1724.59]]

# FAULTS FOR THE OWN CHECKS
# Each damages a copy of the routed build, so each is planted only at a release. The
# clock report runs with its final DEF taken as up to date, so that make starts no layout
# stage in the copy. It reads only the netlists and parasitics. Flat timing reads the
# flow's own extraction of each level, since the copy holds no sign-off parasitics.
[[fault]]
name = "clock_leg_resistive"
build = "python3 tests/faults/resistive_clock_pin.py build/top/final/nazca_ppc.spef u_part3:core_clk --ohms 5000"
command = "make -o build/top/final/nazca_ppc.def top-clock-report"
says = "CLOCK REPORT FAIL"
needs = ["build/top/final/nazca_ppc.v", "build/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

[[fault]]
name = "clock_pin_detached"
build = "python3 tests/faults/detach_clock_pin.py build/top/final/nazca_ppc.v"
command = "make -o build/top/final/nazca_ppc.def top-clock-report"
says = "CLOCK REPORT FAIL"
needs = ["build/top/final/nazca_ppc.v", "build/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

[[fault]]
name = "scan_inputs_crossed"
build = "python3 tests/faults/cross_partition_scan_inputs.py build/top/final/nazca_ppc.v"
command = "make scan-shift"
says = "is reached from scan_in"
needs = ["build/top/final/nazca_ppc.v", "build/eco/partition/final/ppc_partition.v"]
release = true

[[fault]]
name = "spare_groups_missing"
build = "python3 tests/faults/remove_spare_groups.py build/top/final/nazca_ppc.def"
command = "make check-final"
says = "FAIL  spares:reach"
needs = ["build/top/final/nazca_ppc.def", "build/eco/partition/final/ppc_partition.def"]
release = true

[[fault]]
name = "pin_buffer_moved"
build = "python3 tests/faults/move_pin_buffer.py build/top/final/nazca_ppc.def"
command = "make check-final"
says = "FAIL  pins:buffers:input"
needs = ["build/top/final/nazca_ppc.def", "build/eco/partition/final/ppc_partition.def"]
release = true

[[fault]]
name = "core_period_cut"
build = "python3 tests/faults/cut_core_period.py"
command = "make flat-timing-final"
says = "FLAT TIMING FAIL func slow"
needs = ["build/top/final/nazca_ppc.v", "build/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

# The partition's clock arrives late inside it while its timing views stay as they were,
# so only the flat run sees the boundary paths fail.
[[fault]]
name = "partition_clock_pin_resistive"
build = "python3 tests/faults/resistive_clock_pin.py build/eco/partition/final/ppc_partition.spef core_clk --ohms 20000"
command = "make flat-timing-final"
says = "FLAT TIMING FAIL func fast"
needs = ["build/top/final/nazca_ppc.v", "build/top/final/nazca_ppc.spef", "build/eco/partition/final/ppc_partition.v", "build/eco/partition/final/ppc_partition.spef"]
release = true

[[fault]]
name = "ir_levels_over"
build = "python3 tests/faults/raise_ir_drops.py build/signoff/nazca_ppc/report.json build/signoff/ppc_partition_eco/report.json"
command = "make ir-total"
says = "FAIL  ir_total"
release = true
