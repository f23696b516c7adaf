# SYNTHESIZED NETLISTS AGAINST THE RTL
# The sign-off's RTL check leaves registers of the partition's crosstalk, phasing and
# base-call units and of the top's estimator products undecided. Each level's synthesized
# netlist, which the sign-off proves equal to the routed one, is proved here against the
# RTL in functional mode. The netlists are flat and keep names only on registers, so no
# unit has a boundary in them, and each proof takes the whole level. The partition is the
# fresh synthesis of the patched RTL of release 1.2, and the routed ECO netlist is proved
# against the same RTL, since its cells are release 1.1's.
#
# The rules read the netlists as they stand and start no synthesis, so run them after
# synth and eco-synth. Another netlist, such as a damaged copy, can be given in their place.
.PHONY: equiv-units equiv-units-partition equiv-units-top

UNITS_DIR ?= $(BUILD)/equiv_units
UNITS_PARTITION_NETLIST ?= $(ECO_PARTITION_NETLIST)
UNITS_TOP_NETLIST ?= $(TOP_LAYOUT_NETLIST)
UNITS_PARTITION_RTL ?= $(ECO_PARTITION_RTL)
UNITS_TOP_RTL ?= $(TOP_RTL)
UNITS_PARTITION_HINTS ?= $(ECO_SYNTH_DIR)/partition/stages
UNITS_TOP_HINTS ?= $(SYNTH_DIR)/top/stages

# Each proof takes seconds. A proof still open after five minutes fails.
equiv-units-partition equiv-units-top: export EQUIV_WALL_S := 300

# Every proof runs, and the target fails at the end if any of them failed.
equiv-units:
	status=0; \
	$(MAKE) --no-print-directory equiv-units-partition || status=1; \
	$(MAKE) --no-print-directory equiv-units-top || status=1; \
	$(MAKE) --no-print-directory equiv-units-partition UNITS_DIR=$(UNITS_DIR)/routed \
	  UNITS_PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) || status=1; \
	exit $$status

equiv-units-partition:
	@test -s $(UNITS_PARTITION_NETLIST) || { echo "EQUIV UNITS FAIL: no netlist $(UNITS_PARTITION_NETLIST)"; exit 1; }
	rm -rf $(UNITS_DIR)/partition
	mkdir -p $(UNITS_DIR)/partition/reference
	@sha256sum $(UNITS_PARTITION_NETLIST)
	$(call write_reference,ppc_partition,$(UNITS_DIR)/partition/reference/ppc_partition.v,$(UNITS_PARTITION_RTL),,scan_out)
	$(call prove_equal,ppc_partition,$(UNITS_DIR)/partition/reference/ppc_partition.v,$(UNITS_PARTITION_NETLIST),\
	  $(UNITS_DIR)/partition/job/job.yaml,core_clk,scan_en=0,core_rst_n=0,scan_out,$(UNITS_PARTITION_HINTS))

# The partitions are boxes in the top's netlist and are compared at their pins. The
# netlist is the synthesized one as the layout takes it, without the W on the partition
# instances, which the checker does not read on a box.
equiv-units-top:
	@test -s $(UNITS_TOP_NETLIST) || { echo "EQUIV UNITS FAIL: no netlist $(UNITS_TOP_NETLIST)"; exit 1; }
	rm -rf $(UNITS_DIR)/top
	mkdir -p $(UNITS_DIR)/top/reference
	@sha256sum $(UNITS_TOP_NETLIST)
	$(call write_reference,nazca_ppc,$(UNITS_DIR)/top/reference/nazca_ppc.v,$(UNITS_TOP_RTL),ppc_partition,scan_out)
	$(call prove_equal,nazca_ppc,$(UNITS_DIR)/top/reference/nazca_ppc.v,$(UNITS_TOP_NETLIST),\
	  $(UNITS_DIR)/top/job/job.yaml,core_clk reg_clk,scan_en=0,core_rst_n=0 reg_rst_n=0,scan_out,$(UNITS_TOP_HINTS))
