include = "signoff/ppc_partition.limits.toml"
design = "designs/ppc_partition.json"

[files]
synth = "build/synth/partition/ppc_partition.v"
def = "build/partition/final/ppc_partition.def"
gds = "build/partition/final/ppc_partition.gds"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ppc_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ppc_partition_shift.sdc"]

# PORT BUDGETS
# Both ends of every link are registered; 2.5 ns each side leaves about 2 ns of the
# 7.14 ns period for the channel wire between the spine and the port throat.
[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "in_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "load_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "drain_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "call_*"
modes = ["func", "shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "est_*"
modes = ["func", "shift"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "coef_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "bank_*"
modes = ["func", "shift"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains stitched after placement"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
modes = ["func"]
reason = "asynchronous reset pin, released through the partition's own synchronizer"

# FAULTS FOR THE OWN CHECKS
# The partition's chains alone, on a copy of its routed netlist.
[[fault]]
name = "scan_link_open"
build = "python3 tests/faults/open_scan_link.py build/partition/final/ppc_partition.v"
command = "make scan-shift-partition SCAN_PARTITION_NETLIST=build/partition/final/ppc_partition.v"
says = "is open"
needs = ["build/partition/final/ppc_partition.v"]
release = true
