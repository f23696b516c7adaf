# RELEASE 1.2: METAL-ONLY ECO OF THE PARTITION
# The 1.1 partition is rebuilt from its own sources and must give the GDS that was
# released, byte for byte, before the ECO runs on its final database. The top of release
# 1.3 is laid out on this partition's views and takes its GDS (flow/top/top.mk).
ECO_DIR := $(BUILD)/eco
ECO_BASE_DIGESTS := eco/release_1_1.sha256
ECO_BASE_OK := $(ECO_DIR)/base.ok

.PHONY: eco-base eco-base-check eco-synth eco-partition eco-partition-gds eco-views eco-xor eco-equiv-old \
  eco-bench-old-check

# RELEASED BASE
# eco-base-check reads the GDS as it stands and builds nothing.
eco-base: $(ECO_BASE_OK)
eco-base-check:
	@sha256sum --check --strict $(ECO_BASE_DIGESTS) \
	  || { echo "ECO BASE FAIL: the rebuilt 1.1 partition GDS differs from the released one; the ECO does not run"; exit 1; }
	@echo "ECO BASE PASS: the partition GDS equals release 1.1's"

$(ECO_BASE_OK): $(PARTITION_GDS) $(ECO_BASE_DIGESTS)
	mkdir -p $(dir $@)
	rm -f $@
	$(MAKE) --no-print-directory eco-base-check
	cp $(ECO_BASE_DIGESTS) $@

# SYNTHESIS OF THE PATCHED RTL
# Only the equivalence checks read this netlist: the layout keeps 1.1's cells.
ECO_PARTITION_RTL = $(addprefix $(ECO_SRC)/,$(PARTITION_RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PARTITION_NETLIST := $(ECO_SYNTH_DIR)/partition/ppc_partition.v

eco-synth: $(ECO_PARTITION_NETLIST)

$(ECO_SYNTH_DIR)/partition.stamp: FORCE | $(ECO_PATCHED)
	$(call stamp,$@,$(ECO_PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(PARAMETERS) $(DONT_USE_SYNTH))
$(ECO_PARTITION_NETLIST): $(ECO_SYNTH_DIR)/partition.stamp
	$(call synthesize,ppc_partition,$(ECO_SYNTH_DIR)/partition,$(ECO_PARTITION_RTL),$(PARTITION_SDC),)

# PARTITION ECO STAGE
ECO_PARTITION_DIR := $(ECO_DIR)/partition
ECO_PARTITION_FINAL_DIR := $(ECO_PARTITION_DIR)/final
ECO_PARTITION_FINAL := $(ECO_PARTITION_FINAL_DIR)/ppc_partition.odb
ECO_PARTITION_DEF := $(ECO_PARTITION_FINAL_DIR)/ppc_partition.def
ECO_PARTITION_FINAL_NETLIST := $(ECO_PARTITION_FINAL_DIR)/ppc_partition.v
ECO_PARTITION_SPEF := $(ECO_PARTITION_FINAL_DIR)/ppc_partition.spef
ECO_PARTITION_MERGED := $(ECO_PARTITION_FINAL_DIR)/ppc_partition_merged.gds
ECO_PARTITION_GDS := $(ECO_PARTITION_FINAL_DIR)/ppc_partition.gds

eco-partition: $(ECO_PARTITION_FINAL)

$(ECO_PARTITION_DIR)/eco.stamp: FORCE | $(ECO_BASE_OK)
	$(call stamp,$@,$(ECO_BASE_OK) $(PARTITION_FINAL) $(PARTITION_SDC) $(PARTITION_LATE) eco/partition_eco.tcl,$(PNR_VERSION))
$(ECO_PARTITION_FINAL): $(ECO_PARTITION_DIR)/eco.stamp
	mkdir -p $(dir $@)
	SOURCE=$(PARTITION_FINAL) SDC=$(PARTITION_SDC) RESULT=$@ REPORTS=$(ECO_PARTITION_DIR)/reports $(FAST_LIBS) \
	  $(call layout,eco/partition_eco.tcl,$(ECO_PARTITION_DIR)/eco.log)
	@grep "^partition eco:" $(ECO_PARTITION_DIR)/eco.log
$(ECO_PARTITION_DEF) $(ECO_PARTITION_FINAL_NETLIST) $(ECO_PARTITION_SPEF): $(ECO_PARTITION_FINAL)
	test -s $@

# GDS, as for release 1.1: the kit's layouts merged into the DEF, then the density fill.
ECO_PARTITION_LYT := $(ECO_PARTITION_FINAL_DIR)/sg13g2.lyt
eco-partition-gds: $(ECO_PARTITION_GDS)

$(ECO_PARTITION_LYT): $(PARTITION_LYT)
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_PARTITION_MERGED): $(ECO_PARTITION_DEF) $(ECO_PARTITION_LYT)
	cd $(ECO_PARTITION_FINAL_DIR) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz \
	  -rd design_name=ppc_partition -rd in_def=$(notdir $(ECO_PARTITION_DEF)) -rd tech_file=$(notdir $(ECO_PARTITION_LYT)) \
	  -rd layer_map= -rd seal_file= -rd in_files='$(CELL_GDS) $(SRAM_GDS)' -rd out_file=$(notdir $@) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(notdir $(basename $@)).log 2>&1 || { tail -20 $(notdir $(basename $@)).log; exit 1; }

$(ECO_PARTITION_GDS): $(ECO_PARTITION_MERGED) $(PARTITION_FINAL_DIR)/fill.stamp
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/partition/fill_gds.py \
	  -rd output_file=$(abspath $@) -rd metal_distance=$(FILL_METAL_DISTANCE) \
	  -rd gap_fill=$(abspath flow/partition/fill_gaps.drc) -rd fill_plan=$(abspath flow/common/fill_plan.tcl) $(abspath $<) \
	  > $(ECO_PARTITION_FINAL_DIR)/fill.log 2>&1 || { tail -20 $(ECO_PARTITION_FINAL_DIR)/fill.log; exit 1; }

# VIEWS FOR THE TOP
# Each corner in a session of its own, as for release 1.1. The abstract must equal 1.1's,
# since the ECO keeps the partition's pins and outline.
ECO_VIEW_DIR := $(ECO_PARTITION_DIR)/views
ECO_PARTITION_LEF := $(ECO_VIEW_DIR)/ppc_partition.lef
ECO_VIEWS := $(ECO_PARTITION_LEF) $(foreach corner,slow typ fast,$(ECO_VIEW_DIR)/ppc_partition_$(corner).lib)
eco-views: $(ECO_VIEWS)

$(ECO_VIEW_DIR)/ppc_partition_%.lib: $(ECO_PARTITION_FINAL) $(PARTITION_VIEW_DIR)/views.sdc flow/partition/views.tcl flow/common/fill_plan.tcl flow/common/parasitics.tcl
	mkdir -p $(dir $@)
	SOURCE=$(ECO_PARTITION_FINAL) CORNER=$* CORNER_LIBS='$(CORNER_LIBS_$*)' SDC=$(PARTITION_VIEW_DIR)/views.sdc RESULT=$@ \
	  $(if $(filter slow,$*),LEF=$(ECO_PARTITION_LEF)) \
	  $(call layout,flow/partition/views.tcl,$(ECO_VIEW_DIR)/$*.log)

$(ECO_PARTITION_LEF): $(ECO_VIEW_DIR)/ppc_partition_slow.lib | $(PARTITION_VIEW_DIR)/ppc_partition.lef
	test -s $@
	cmp $@ $(PARTITION_VIEW_DIR)/ppc_partition.lef \
	  || { echo "ECO FAIL: the partition's abstract differs from release 1.1's"; exit 1; }

# LAYER COMPARISON WITH RELEASE 1.1
# The ECO partition may differ from 1.1's only on metal and via layers. Both GDS files are
# read as they stand.
ECO_XOR_DIR := $(ECO_DIR)/xor
eco-xor:
	@for file in $(PARTITION_GDS) $(ECO_PARTITION_GDS); do \
	  test -s $$file || { echo "ECO XOR FAIL: no $$file"; exit 1; }; done
	mkdir -p $(ECO_XOR_DIR)
	$(KLAYOUT) -b -r scripts/eco_xor.drc -rd old_gds=$(abspath $(PARTITION_GDS)) -rd new_gds=$(abspath $(ECO_PARTITION_GDS)) \
	  -rd cell=ppc_partition -rd within= -rd threads=$(THREADS) -rd label=partition \
	  > $(ECO_XOR_DIR)/partition.log 2>&1 || { tail -20 $(ECO_XOR_DIR)/partition.log; exit 1; }
	@grep "^eco xor\|^ECO XOR" $(ECO_XOR_DIR)/partition.log
	@grep -q "^ECO XOR PASS" $(ECO_XOR_DIR)/partition.log

# CHECKS AGAINST RELEASE 1.1
# The routed ECO netlist must be proved unequal to the 1.1 RTL, and the bench's new cases
# must fail on that RTL. Each passes only on the failure it expects.
ECO_CHECK_DIR := $(ECO_DIR)/checks

eco-equiv-old:
	mkdir -p $(ECO_CHECK_DIR)
	$(MAKE) --no-print-directory equiv-units-partition UNITS_DIR=$(ECO_CHECK_DIR)/equiv_old \
	  UNITS_PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) UNITS_PARTITION_RTL='$(PARTITION_RTL)' \
	  UNITS_PARTITION_HINTS=$(SYNTH_DIR)/partition/stages \
	  > $(ECO_CHECK_DIR)/equiv_old.log 2>&1 && { echo "ECO EQUIV OLD FAIL: the ECO netlist was proved equal to the 1.1 RTL"; exit 1; } || true
	@grep -q "$(EQUIV_DISPROVED)" $(call equiv_output,$(ECO_CHECK_DIR)/equiv_old/partition/job/job.yaml) \
	  || { tail -20 $(ECO_CHECK_DIR)/equiv_old.log; echo "ECO EQUIV OLD FAIL: no disproof against the 1.1 RTL"; exit 1; }
	@echo "ECO EQUIV OLD PASS: the ECO netlist differs from the 1.1 RTL"

eco-bench-old-check:
	mkdir -p $(ECO_CHECK_DIR)
	$(MAKE) --no-print-directory eco-bench-old > $(ECO_CHECK_DIR)/bench_old.log 2>&1 \
	  && { echo "ECO BENCH OLD FAIL: the new cases pass on the 1.1 RTL"; exit 1; } || true
	@grep -q "^BENCH FAIL" $(ECO_CHECK_DIR)/bench_old.log \
	  || { tail -5 $(ECO_CHECK_DIR)/bench_old.log; echo "ECO BENCH OLD FAIL: no bench failure on the 1.1 RTL"; exit 1; }
	@echo "ECO BENCH OLD PASS: $$(grep -c '^ERROR' $(ECO_CHECK_DIR)/bench_old.log) call errors on the 1.1 RTL, $$(grep '^BENCH FAIL' $(ECO_CHECK_DIR)/bench_old.log)"
