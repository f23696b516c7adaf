# RELEASE 1.2: METAL-ONLY ECO OF THE PARTITION
# Release 1.1 is rebuilt from its own sources and must give the GDS files that were
# released, byte for byte, before the ECO runs on its final databases. The top's layout
# is not run again: the 1.2 top is the final 1.1 top with the ECO partition in it.
ECO_DIR := $(BUILD)/eco
ECO_BASE_DIGESTS := eco/release_1_1.sha256
ECO_BASE_OK := $(ECO_DIR)/base.ok

.PHONY: eco-base eco-base-check eco-synth eco-partition eco-partition-gds eco-views eco-top eco-gds eco-xor \
  eco-equiv-old

# RELEASED BASE
# eco-base-check reads the GDS files as they stand and builds nothing.
eco-base: $(ECO_BASE_OK)
eco-base-check:
	@sha256sum --check --strict $(ECO_BASE_DIGESTS) \
	  || { echo "ECO BASE FAIL: the rebuilt 1.1 GDS differs from the released one; the ECO does not run"; exit 1; }
	@echo "ECO BASE PASS: both GDS files equal release 1.1's"

$(ECO_BASE_OK): $(PARTITION_GDS) $(TOP_FINAL_GDS) $(ECO_BASE_DIGESTS)
	mkdir -p $(dir $@)
	rm -f $@
	$(MAKE) --no-print-directory eco-base-check
	cp $(ECO_BASE_DIGESTS) $@

# SYNTHESIS OF THE PATCHED RTL
# Only the equivalence checks read these netlists: the layout keeps 1.1's cells.
ECO_PARTITION_RTL = $(addprefix $(ECO_SRC)/,$(PARTITION_RTL))
ECO_TOP_RTL = $(addprefix $(ECO_SRC)/,$(TOP_RTL))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_PARTITION_NETLIST := $(ECO_SYNTH_DIR)/partition/ppc_partition.v
ECO_TOP_NETLIST := $(ECO_SYNTH_DIR)/top/nazca_ppc.v

eco-synth: $(ECO_PARTITION_NETLIST) $(ECO_TOP_NETLIST)

$(ECO_SYNTH_DIR)/partition.stamp: FORCE | $(ECO_PATCHED)
	$(call stamp,$@,$(ECO_PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(PARAMETERS) $(DONT_USE_SYNTH))
$(ECO_PARTITION_NETLIST): $(ECO_SYNTH_DIR)/partition.stamp
	$(call synthesize,ppc_partition,$(ECO_SYNTH_DIR)/partition,$(ECO_PARTITION_RTL),$(PARTITION_SDC),)

$(ECO_SYNTH_DIR)/top.stamp: FORCE | $(ECO_PATCHED)
	$(call stamp,$@,$(ECO_TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(PARAMETERS) $(DONT_USE_SYNTH))
$(ECO_TOP_NETLIST): $(ECO_SYNTH_DIR)/top.stamp
	$(call synthesize,nazca_ppc,$(ECO_SYNTH_DIR)/top,$(ECO_TOP_RTL),$(TOP_SDC),ppc_partition)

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
# since the top's layout is kept.
ECO_VIEW_DIR := $(ECO_PARTITION_DIR)/views
ECO_PARTITION_LEF := $(ECO_VIEW_DIR)/ppc_partition.lef
ECO_VIEWS := $(ECO_PARTITION_LEF) $(foreach corner,slow typ fast,$(ECO_VIEW_DIR)/ppc_partition_$(corner).lib)
eco-views: $(ECO_VIEWS)

$(ECO_VIEW_DIR)/ppc_partition_%.lib: $(ECO_PARTITION_FINAL) $(PARTITION_VIEW_DIR)/views.sdc flow/partition/views.tcl flow/common/fill_plan.tcl flow/common/parasitics.tcl
	mkdir -p $(dir $@)
	SOURCE=$(ECO_PARTITION_FINAL) CORNER=$* CORNER_LIBS='$(CORNER_LIBS_$*)' SDC=$(PARTITION_VIEW_DIR)/views.sdc RESULT=$@ \
	  $(if $(filter slow,$*),LEF=$(ECO_PARTITION_LEF)) \
	  $(call layout,flow/partition/views.tcl,$(ECO_VIEW_DIR)/$*.log)

$(ECO_PARTITION_LEF): $(ECO_VIEW_DIR)/ppc_partition_slow.lib
	test -s $@
	cmp $@ $(ROUTED_VIEW_DIR)/ppc_partition.lef \
	  || { echo "ECO FAIL: the partition's abstract differs from release 1.1's"; exit 1; }

# TOP
# The final 1.1 top as it was: DEF, netlist and parasitics copied, and its filled GDS with
# the partition's cell taken from the ECO partition's GDS.
ECO_TOP_FINAL_DIR := $(ECO_DIR)/top/final
ECO_TOP_DEF := $(ECO_TOP_FINAL_DIR)/nazca_ppc.def
ECO_TOP_FINAL_NETLIST := $(ECO_TOP_FINAL_DIR)/nazca_ppc.v
ECO_TOP_SPEF := $(ECO_TOP_FINAL_DIR)/nazca_ppc.spef
ECO_TOP_GDS := $(ECO_TOP_FINAL_DIR)/nazca_ppc.gds

eco-top: $(ECO_TOP_DEF) $(ECO_TOP_FINAL_NETLIST) $(ECO_TOP_SPEF)
eco-gds: $(ECO_PARTITION_GDS) $(ECO_TOP_GDS) $(ECO_VIEWS)

$(ECO_TOP_FINAL_DIR)/nazca_ppc.%: $(TOP_FINAL_DIR)/nazca_ppc.% $(ECO_BASE_OK)
	mkdir -p $(dir $@)
	cp $< $@

$(ECO_TOP_GDS): $(TOP_FINAL_GDS) $(ECO_PARTITION_GDS) $(ECO_BASE_OK) scripts/replace_cell.py
	mkdir -p $(dir $@)
	$(KLAYOUT) -b -r scripts/replace_cell.py -rd input=$(abspath $(TOP_FINAL_GDS)) \
	  -rd cell_gds=$(abspath $(ECO_PARTITION_GDS)) -rd cell=ppc_partition -rd output=$(abspath $@) \
	  > $(ECO_TOP_FINAL_DIR)/replace.log 2>&1 || { tail -20 $(ECO_TOP_FINAL_DIR)/replace.log; exit 1; }
	@grep "^replace" $(ECO_TOP_FINAL_DIR)/replace.log

# LAYER COMPARISON WITH RELEASE 1.1
# The partition may differ only on metal and via layers; the top only on those layers and
# inside the partitions.
ECO_XOR_DIR := $(ECO_DIR)/xor
eco-xor: $(ECO_PARTITION_GDS) $(ECO_TOP_GDS)
	mkdir -p $(ECO_XOR_DIR)
	status=0; \
	$(KLAYOUT) -b -r scripts/eco_xor.drc -rd old_gds=$(abspath $(PARTITION_GDS)) -rd new_gds=$(abspath $(ECO_PARTITION_GDS)) \
	  -rd cell=ppc_partition -rd within= -rd threads=$(THREADS) -rd label=partition \
	  > $(ECO_XOR_DIR)/partition.log 2>&1 || status=1; \
	$(KLAYOUT) -b -r scripts/eco_xor.drc -rd old_gds=$(abspath $(TOP_FINAL_GDS)) -rd new_gds=$(abspath $(ECO_TOP_GDS)) \
	  -rd cell=nazca_ppc -rd within=ppc_partition -rd threads=$(THREADS) -rd label=top \
	  > $(ECO_XOR_DIR)/top.log 2>&1 || status=1; \
	grep -h "^eco xor\|^ECO XOR" $(ECO_XOR_DIR)/partition.log $(ECO_XOR_DIR)/top.log; \
	test "$$(cat $(ECO_XOR_DIR)/partition.log $(ECO_XOR_DIR)/top.log | grep -c '^ECO XOR PASS')" = 2 || status=1; \
	exit $$status

# OWN CHECKS OF RELEASE 1.2
# The checks of release 1.1, on the 1.2 databases and the ECO sign-off's reports.
ECO_SIGNOFF_TOP := $(BUILD)/signoff/nazca_ppc_eco
ECO_SIGNOFF_PARTITION := $(BUILD)/signoff/ppc_partition_eco
ECO_CHECK_DIR := $(ECO_DIR)/checks

.PHONY: flat-timing-eco-final check-final-eco scan-shift-eco scan-shift-partition-eco flat-timing-eco top-clock-report-eco \
  ir-total-eco partition-xor-eco equiv-units-eco partition-view-check-eco eco-bench-old-check eco-top-frozen

check-final-eco:
	$(MAKE) --no-print-directory check-final FINAL_PARTITION_DEF=$(ECO_PARTITION_DEF) FINAL_TOP_DEF=$(ECO_TOP_DEF) \
	  FINAL_PARTITION_LEF=$(ECO_PARTITION_LEF) FINAL_CHECK_DIR=$(ECO_CHECK_DIR)/final

ECO_SCAN = SCAN_DIR=$(ECO_CHECK_DIR)/scan_shift SCAN_TOP_NETLIST=$(ECO_TOP_FINAL_NETLIST) \
  SCAN_PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST)
scan-shift-eco:
	$(MAKE) --no-print-directory scan-shift $(ECO_SCAN)
scan-shift-partition-eco:
	$(MAKE) --no-print-directory scan-shift-partition $(ECO_SCAN)

flat-timing-eco:
	$(MAKE) --no-print-directory $(ECO_AS_BUILT) flat-timing FLAT_TOP_NETLIST=$(ECO_TOP_FINAL_NETLIST) \
	  FLAT_PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) FLAT_REPORT_DIR=$(ECO_CHECK_DIR)/flat_timing \
	  $(foreach corner,slow fast,FLAT_TOP_SPEF_$(corner)=$(ECO_SIGNOFF_TOP)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef \
	    FLAT_PARTITION_SPEF_$(corner)=$(ECO_SIGNOFF_PARTITION)/parasitics/$(SIGNOFF_CORNER_$(corner)).spef)

# The same sessions on the flow's own extraction of each level, which the planted faults
# damage.
# Both read the final files as they stand: make is told they are up to date, so that no
# layout stage starts, even where a planted fault has changed the constraints.
ECO_AS_BUILT = $(foreach file,$(ECO_TOP_FINAL_NETLIST) $(ECO_TOP_SPEF) $(ECO_PARTITION_FINAL_NETLIST) $(ECO_PARTITION_SPEF),-o $(file))
flat-timing-eco-final:
	$(MAKE) --no-print-directory $(ECO_AS_BUILT) flat-timing FLAT_TOP_NETLIST=$(ECO_TOP_FINAL_NETLIST) \
	  FLAT_PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) FLAT_REPORT_DIR=$(ECO_CHECK_DIR)/flat_timing_final \
	  FLAT_TOP_SPEF=$(ECO_TOP_SPEF) FLAT_PARTITION_SPEF=$(ECO_PARTITION_SPEF)

top-clock-report-eco:
	mkdir -p $(ECO_CHECK_DIR)
	TOP_NETLIST=$(ECO_TOP_FINAL_NETLIST) TOP_SPEF=$(ECO_TOP_SPEF) \
	  PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) PARTITION_SPEF=$(ECO_PARTITION_SPEF) \
	  LIBERTY='$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)' SDC=$(TOP_SDC) REPORT=$(ECO_CHECK_DIR)/clock_report.txt \
	  $(call layout,scripts/clock_report.tcl,$(ECO_CHECK_DIR)/clock_report.log)
	@cat $(ECO_CHECK_DIR)/clock_report.txt

ir-total-eco:
	python3 scripts/ir_total.py $(ECO_SIGNOFF_TOP)/report.json $(ECO_SIGNOFF_PARTITION)/report.json

partition-xor-eco:
	mkdir -p $(ECO_CHECK_DIR)
	test -s $(ECO_TOP_GDS) && test -s $(ECO_PARTITION_GDS)
	$(KLAYOUT) -b -r scripts/partition_xor.drc -rd top_gds=$(abspath $(ECO_TOP_GDS)) \
	  -rd partition_gds=$(abspath $(ECO_PARTITION_GDS)) -rd cell=ppc_partition -rd threads=$(THREADS) \
	  > $(ECO_CHECK_DIR)/partition_xor.log 2>&1 || { tail -5 $(ECO_CHECK_DIR)/partition_xor.log; exit 1; }
	@grep '^PARTITION XOR' $(ECO_CHECK_DIR)/partition_xor.log

# The routed ECO netlist against the patched RTL must be proved equal, and against the
# 1.1 RTL must be proved unequal: eco-equiv-old passes only on a disproof.
equiv-units-eco: $(ECO_PARTITION_NETLIST) $(ECO_TOP_NETLIST)
	status=0; \
	$(MAKE) --no-print-directory equiv-units UNITS_DIR=$(ECO_CHECK_DIR)/equiv_units \
	  UNITS_PARTITION_NETLIST=$(ECO_PARTITION_NETLIST) UNITS_TOP_NETLIST=$(ECO_TOP_NETLIST) \
	  UNITS_PARTITION_RTL='$(ECO_PARTITION_RTL)' UNITS_TOP_RTL='$(ECO_TOP_RTL)' \
	  UNITS_PARTITION_HINTS=$(ECO_SYNTH_DIR)/partition/stages UNITS_TOP_HINTS=$(ECO_SYNTH_DIR)/top/stages || status=1; \
	$(MAKE) --no-print-directory equiv-units-partition UNITS_DIR=$(ECO_CHECK_DIR)/equiv_routed \
	  UNITS_PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) UNITS_PARTITION_RTL='$(ECO_PARTITION_RTL)' \
	  UNITS_PARTITION_HINTS=$(ECO_SYNTH_DIR)/partition/stages || status=1; \
	exit $$status

eco-equiv-old:
	$(MAKE) --no-print-directory equiv-units-partition UNITS_DIR=$(ECO_CHECK_DIR)/equiv_old \
	  UNITS_PARTITION_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) UNITS_PARTITION_HINTS=$(SYNTH_DIR)/partition/stages \
	  > $(ECO_CHECK_DIR)/equiv_old.log 2>&1 && { echo "ECO EQUIV OLD FAIL: the ECO netlist was proved equal to the 1.1 RTL"; exit 1; } || true
	@grep -q "$(EQUIV_DISPROVED)" $(ECO_CHECK_DIR)/equiv_old/partition/job/eqcheck.out \
	  || { tail -20 $(ECO_CHECK_DIR)/equiv_old.log; echo "ECO EQUIV OLD FAIL: no disproof against the 1.1 RTL"; exit 1; }
	@echo "ECO EQUIV OLD PASS: the ECO netlist differs from the 1.1 RTL"

partition-view-check-eco:
	$(MAKE) --no-print-directory partition-view-check PARTITION_VIEW_CHECK_DIR=$(ECO_CHECK_DIR)/view_check \
	  PARTITION_VIEW_CHECK_VIEWS=$(ECO_VIEW_DIR) PARTITION_VIEW_CHECK_NETLIST=$(ECO_PARTITION_FINAL_NETLIST) \
	  PARTITION_VIEW_CHECK_SIGNOFF=$(ECO_SIGNOFF_PARTITION)

# The bench's new cases on the 1.1 RTL: passes only when they fail there.
eco-bench-old-check:
	mkdir -p $(ECO_CHECK_DIR)
	$(MAKE) --no-print-directory eco-bench-old > $(ECO_CHECK_DIR)/bench_old.log 2>&1 \
	  && { echo "ECO BENCH OLD FAIL: the new cases pass on the 1.1 RTL"; exit 1; } || true
	@grep -q "^BENCH FAIL" $(ECO_CHECK_DIR)/bench_old.log \
	  || { tail -5 $(ECO_CHECK_DIR)/bench_old.log; echo "ECO BENCH OLD FAIL: no bench failure on the 1.1 RTL"; exit 1; }
	@echo "ECO BENCH OLD PASS: $$(grep -c '^ERROR' $(ECO_CHECK_DIR)/bench_old.log) call errors on the 1.1 RTL, $$(grep '^BENCH FAIL' $(ECO_CHECK_DIR)/bench_old.log)"

# The 1.2 top's own layout files against release 1.1's final ones, byte for byte. The
# sign-off's frozen check refuses a start that equals the final layout, which the 1.2
# top's is by design, so this comparison and eco-xor stand in for it at the top.
eco-top-frozen: $(ECO_TOP_DEF) $(ECO_TOP_FINAL_NETLIST) $(ECO_TOP_SPEF)
	@status=0; \
	for file in nazca_ppc.def nazca_ppc.v nazca_ppc.spef; do \
	  cmp $(TOP_FINAL_DIR)/$$file $(ECO_TOP_FINAL_DIR)/$$file || status=1; \
	done; \
	if [ $$status = 0 ]; then echo "ECO TOP FROZEN PASS: the 1.2 top's DEF, netlist and parasitics equal release 1.1's"; \
	else echo "ECO TOP FROZEN FAIL: the 1.2 top's layout files differ from release 1.1's"; fi; \
	exit $$status
