include = "signoff/nazca_ppc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/top/nazca_ppc.v"
def = "build/top/final/nazca_ppc.def"
gds = "build/top/final/nazca_ppc.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "ppc_partition"
lef = "build/top/views/ppc_partition.lef"
gds = "build/partition/final/ppc_partition.gds"
lib = { slow = "build/top/views/ppc_partition_slow.lib", typical = "build/top/views/ppc_partition_typ.lib", fast = "build/top/views/ppc_partition_fast.lib" }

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
sources.VDD = [["TopMetal2", 15.00, 7.15], ["TopMetal2", 2053.56, 7.15], ["TopMetal2", 4092.12, 7.15], ["TopMetal2", 15.00, 1794.25], ["TopMetal2", 2053.56, 1794.25], ["TopMetal2", 4092.12, 1794.25]]
sources.VSS = [["TopMetal2", 45.00, 20.15], ["TopMetal2", 2083.56, 20.15], ["TopMetal2", 4122.12, 20.15], ["TopMetal2", 45.00, 1807.25], ["TopMetal2", 2083.56, 1807.25], ["TopMetal2", 4122.12, 1807.25]]
