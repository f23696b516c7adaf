# SCAN SHIFT
# Every chain of the routed netlists is shifted in the simulator and checked against the
# lengths traced from the same netlists, which must agree with the stitch logs. The
# partition runs alone and inside the top. The targets read the final netlists as they
# are and fail if one is missing; they build nothing of the layout.
SCAN_DIR = $(BUILD)/scan_shift
SCAN_TOP_NETLIST = $(TOP_FINAL_DIR)/nazca_ppc.v
SCAN_PARTITION_NETLIST = $(PARTITION_FINAL_NETLIST)
SCAN_TOP_STITCH_LOG = $(TOP_DIR)/6_global_place.log
# The metal-only ECO keeps the chains of the 1.1 partition, whose stitch log it has.
SCAN_PARTITION_STITCH_LOG = $(PARTITION_DIR)/4_global_place.log
SCAN_TRACE = python3 tests/scan/scan_chains.py --cells $(SIM_MODELS)

.PHONY: scan-shift scan-shift-partition scan-shift-top
scan-shift: scan-shift-partition scan-shift-top

scan-shift-partition:
	rm -rf $(SCAN_DIR)/partition
	mkdir -p $(SCAN_DIR)/partition
	$(SCAN_TRACE) --top ppc_partition --netlist $(SCAN_PARTITION_NETLIST) \
	  --stitch-log ppc_partition=$(SCAN_PARTITION_STITCH_LOG) --package $(SCAN_DIR)/partition/scan_chains_pkg.sv \
	  > $(SCAN_DIR)/partition/chains.log 2>&1 || { tail -40 $(SCAN_DIR)/partition/chains.log; exit 1; }
	@tail -1 $(SCAN_DIR)/partition/chains.log
	$(call scan_shift,scan_shift_tb,$(SCAN_DIR)/partition/scan_chains_pkg.sv tests/scan/scan_shift_tb.sv \
	  $(SCAN_PARTITION_NETLIST),$(SCAN_DIR)/partition/shift.log)

scan-shift-top:
	rm -rf $(SCAN_DIR)/top
	mkdir -p $(SCAN_DIR)/top
	$(SCAN_TRACE) --top nazca_ppc --netlist $(SCAN_TOP_NETLIST) --netlist $(SCAN_PARTITION_NETLIST) \
	  --stitch-log nazca_ppc=$(SCAN_TOP_STITCH_LOG) --stitch-log ppc_partition=$(SCAN_PARTITION_STITCH_LOG) \
	  --package $(SCAN_DIR)/top/scan_chains_pkg.sv > $(SCAN_DIR)/top/chains.log 2>&1 \
	  || { tail -40 $(SCAN_DIR)/top/chains.log; exit 1; }
	@tail -1 $(SCAN_DIR)/top/chains.log
	$(call scan_shift,scan_shift_tb,$(SCAN_DIR)/top/scan_chains_pkg.sv tests/scan/scan_shift_tb.sv \
	  $(SCAN_TOP_NETLIST) $(SCAN_PARTITION_NETLIST),$(SCAN_DIR)/top/shift.log)

# In CI the same check runs on the placed netlists, whose chains are stitched already.
.PHONY: ci-scan
ci-scan: ci-flow ci-top
	$(MAKE) --no-print-directory scan-shift SCAN_DIR=$(BUILD)/scan_shift_placed \
	  SCAN_TOP_NETLIST=$(TOP_DIR)/6_global_place.v SCAN_PARTITION_NETLIST=$(PARTITION_DIR)/4_global_place.v
