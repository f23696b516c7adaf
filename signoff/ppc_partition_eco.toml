include = "signoff/ppc_partition.limits.toml"
design = "designs/ppc_partition_eco.json"

# RELEASE 1.2
# A metal-only ECO of release 1.1's final partition: spare gates joined to the call
# word's quality bits by wires alone. The RTL, bench and model are the patched copy that
# make builds, and the netlist for equivalence is a fresh synthesis of that RTL.
[files]
synth = "build/eco/synth/partition/ppc_partition.v"
def = "build/eco/partition/final/ppc_partition.def"
gds = "build/eco/partition/final/ppc_partition.gds"

[frozen]
start = "build/partition/final/ppc_partition.def"
keep = ["base_layers", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.1's base layers are taped out, so the ECO changes wires, vias and metal fill alone"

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

# The 24 nets whose pins the ECO changed, and 3 that the router moved beside them.
[[goal]]
figure = "nets_rerouted"
max = 27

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
# The ECO runs only on the released base, whose GDS digests are committed.
[[fault]]
name = "base_changed"
build = "python3 tests/faults/change_gds_byte.py build/partition/final/ppc_partition.gds"
command = "make eco-base-check"
says = "ECO BASE FAIL"
needs = ["build/partition/final/ppc_partition.gds"]
release = true

# A spare joined to the logic no longer counts toward the reach.
[[fault]]
name = "spares_used"
build = "python3 tests/faults/use_spares.py build/eco/partition/final/ppc_partition.def"
command = "make check-final"
says = "FAIL  spares:reach"
needs = ["build/eco/partition/final/ppc_partition.def", "build/top/final/nazca_ppc.def"]
release = true

# The partition's chains alone, on a copy of its routed netlist.
[[fault]]
name = "scan_link_open"
build = "python3 tests/faults/open_scan_link.py build/eco/partition/final/ppc_partition.v"
command = "make scan-shift-partition"
says = "is open"
needs = ["build/eco/partition/final/ppc_partition.v"]
release = true
