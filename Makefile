include tools/tools.mk
include tools/eco_tools.mk

THREADS ?= 4
W ?= 4
PARAMETERS := W=$(W)

# KIT
# The open flow's copy of the IHP views, which sign-off reads as well.
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/ihp-sg13g2
SRAM := RM_IHPSG13_1P_256x64_c2_bm_bist
TECH_LEF := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
SRAM_LEF := $(PLATFORM_DIR)/lef/$(SRAM).lef
CELL_LIB_SLOW := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib
SRAM_LIB_SLOW := $(PLATFORM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib
SIGNOFF_DIR := /opt/signoff

# Synthesis maps every flop to sg13g2_dfrbpq_1, so that the scan swap has one plain flop
# to replace. Clock gates come only from the RTL.
DONT_USE_SYNTH := sg13g2_dfrbp_* sg13g2_dfrbpq_2 sg13g2_sdf* \
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1 \
  sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* \
  sg13g2_dlygate4sd* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_*
SYNTH_LIBS := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
SYNTH_LEFS := $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)

# DESIGN
RTL := $(sort $(wildcard rtl/*.v rtl/*.sv))
PARTITION_RTL ?= $(filter-out rtl/nazca_ppc.v rtl/ppc_top_%,$(RTL))
TOP_RTL ?= $(filter-out rtl/ppc_part_%,$(RTL))
BUILD := build
SYNTH_DIR := $(BUILD)/synth
PARTITION_DIR := $(BUILD)/partition

.PHONY: all synth synth-partition synth-top partition-place partition-detail partition-cts \
  partition-route partition-final partition-image partition-equiv signoff ci ci-flow \
  ci-equiv ci-early check-floorplan clean xcheck w-variants top-w6-variant reset-skew-variant tools-present model-test ci-bench pictures ci-top views pictures-routed FORCE
all: partition-place

# CONTENT STAMPS
# A stage depends on a stamp of its inputs, which is rewritten only when their content or
# the stage's settings change, so an edit that restores a file causes no rebuild.
define stamp
	@mkdir -p $(dir $1)
	@{ sha256sum $2; printf '%s\n' '$3'; } | sha256sum > $1.new
	@if cmp -s $1.new $1; then rm $1.new; else mv $1.new $1; echo "inputs of $(notdir $(basename $1)) changed"; fi
endef

# SYNTHESIS
PARTITION_SDC := constraints/ppc_partition_func.sdc
TOP_SDC := constraints/nazca_ppc_func.sdc
PARTITION_NETLIST := $(SYNTH_DIR)/partition/ppc_partition.v
TOP_NETLIST := $(SYNTH_DIR)/top/nazca_ppc.v

synth: synth-partition synth-top
synth-partition: $(PARTITION_NETLIST)
synth-top: $(TOP_NETLIST)

$(SYNTH_DIR)/partition.stamp: FORCE
	$(call stamp,$@,$(PARTITION_RTL) $(PARTITION_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(PARAMETERS) $(DONT_USE_SYNTH))

$(PARTITION_NETLIST): $(SYNTH_DIR)/partition.stamp
	$(call synthesize,ppc_partition,$(SYNTH_DIR)/partition,$(PARTITION_RTL),$(PARTITION_SDC),)
	@cat $(SYNTH_DIR)/partition/results.rpt

$(SYNTH_DIR)/top.stamp: FORCE
	$(call stamp,$@,$(TOP_RTL) $(TOP_SDC) $(SYNTH_SCRIPT) tools/tools.mk,$(SYNTH_VERSION) $(PARAMETERS) $(DONT_USE_SYNTH))

$(TOP_NETLIST): $(SYNTH_DIR)/top.stamp
	$(call synthesize,nazca_ppc,$(SYNTH_DIR)/top,$(TOP_RTL),$(TOP_SDC),ppc_partition)
	@cat $(SYNTH_DIR)/top/results.rpt

# PARTITION LAYOUT
# Each stage reads the database of the one before and writes its own.
export TECH_LEF CELL_LEF SRAM_LEF CELL_LIB_SLOW SRAM_LIB_SLOW PLATFORM_DIR THREADS
LAYOUT_COMMON := $(LAYOUT_HOOKS) flow/common/kit.tcl flow/common/cells.tcl flow/common/checks.tcl \
  flow/partition/settings.tcl flow/partition/pin_order.tcl

PARTITION_FLOORPLAN := $(PARTITION_DIR)/1_floorplan.odb
PARTITION_SCAN := $(PARTITION_DIR)/2_scan.odb
PARTITION_GRID := $(PARTITION_DIR)/3_grid.odb
PARTITION_PLACED := $(PARTITION_DIR)/4_global_place.odb
PARTITION_DETAIL := $(PARTITION_DIR)/5_detail_place.odb

partition-place: $(PARTITION_PLACED)
partition-detail: $(PARTITION_DETAIL)

$(PARTITION_DIR)/1_floorplan.stamp: FORCE | $(PARTITION_NETLIST)
	$(call stamp,$@,$(PARTITION_NETLIST) $(PARTITION_SDC) $(LAYOUT_COMMON) flow/partition/floorplan.tcl,$(PNR_VERSION))
$(PARTITION_FLOORPLAN): $(PARTITION_DIR)/1_floorplan.stamp
	NETLIST=$(PARTITION_NETLIST) SDC=$(PARTITION_SDC) RESULT=$@ \
	  $(call layout,flow/partition/floorplan.tcl,$(PARTITION_DIR)/1_floorplan.log)

$(PARTITION_DIR)/2_scan.stamp: FORCE | $(PARTITION_FLOORPLAN)
	$(call stamp,$@,$(PARTITION_FLOORPLAN) $(PARTITION_SDC) $(LAYOUT_COMMON) flow/partition/scan_swap.tcl,$(PNR_VERSION))
$(PARTITION_SCAN): $(PARTITION_DIR)/2_scan.stamp
	SOURCE=$(PARTITION_FLOORPLAN) SDC=$(PARTITION_SDC) RESULT=$@ \
	  $(call layout,flow/partition/scan_swap.tcl,$(PARTITION_DIR)/2_scan.log)

$(PARTITION_DIR)/3_grid.stamp: FORCE | $(PARTITION_SCAN)
	$(call stamp,$@,$(PARTITION_SCAN) $(LAYOUT_COMMON) flow/partition/grid.tcl,$(PNR_VERSION))
$(PARTITION_GRID): $(PARTITION_DIR)/3_grid.stamp
	SOURCE=$(PARTITION_SCAN) RESULT=$@ \
	  $(call layout,flow/partition/grid.tcl,$(PARTITION_DIR)/3_grid.log)

$(PARTITION_DIR)/4_global_place.stamp: FORCE | $(PARTITION_GRID)
	$(call stamp,$@,$(PARTITION_GRID) $(PARTITION_SDC) $(LAYOUT_COMMON) flow/partition/global_place.tcl \
	  flow/partition/scan_stitch.tcl,$(PNR_VERSION))
$(PARTITION_PLACED): $(PARTITION_DIR)/4_global_place.stamp
	SOURCE=$(PARTITION_GRID) SDC=$(PARTITION_SDC) RESULT=$@ \
	  $(call layout,flow/partition/global_place.tcl,$(PARTITION_DIR)/4_global_place.log)

$(PARTITION_DIR)/5_detail_place.stamp: FORCE | $(PARTITION_PLACED)
	$(call stamp,$@,$(PARTITION_PLACED) $(PARTITION_SDC) $(LAYOUT_COMMON) flow/partition/detail_place.tcl,$(PNR_VERSION))
$(PARTITION_DETAIL): $(PARTITION_DIR)/5_detail_place.stamp
	SOURCE=$(PARTITION_PLACED) SDC=$(PARTITION_SDC) RESULT=$@ \
	  $(call layout,flow/partition/detail_place.tcl,$(PARTITION_DIR)/5_detail_place.log)

# From the clock tree on, the stages time the slow and the fast corner together.
PARTITION_LATE := $(LAYOUT_COMMON) flow/partition/route_settings.tcl flow/partition/corners.tcl \
  flow/partition/sram_clock.tcl
FAST_LIBS = CELL_LIB_FAST=$(CELL_LIB_FAST) SRAM_LIB_FAST=$(SRAM_LIB_FAST)
PARTITION_SHIFT_SDC := constraints/ppc_partition_shift.sdc
PARTITION_CTS := $(PARTITION_DIR)/6_clock_tree.odb

partition-cts: $(PARTITION_CTS)

$(PARTITION_DIR)/6_clock_tree.stamp: FORCE | $(PARTITION_DETAIL)
	$(call stamp,$@,$(PARTITION_DETAIL) $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) $(PARTITION_LATE) flow/partition/clock_tree.tcl \
	  flow/partition/spares.tcl,$(PNR_VERSION) $(CELL_LIB_FAST) $(SRAM_LIB_FAST))
$(PARTITION_CTS): $(PARTITION_DIR)/6_clock_tree.stamp
	SOURCE=$(PARTITION_DETAIL) SDC=$(PARTITION_SDC) SHIFT_SDC=$(PARTITION_SHIFT_SDC) RESULT=$@ $(FAST_LIBS) \
	  $(call layout,flow/partition/clock_tree.tcl,$(PARTITION_DIR)/6_clock_tree.log)

PARTITION_GRT := $(PARTITION_DIR)/7_global_route.odb

.PHONY: partition-global-route
partition-global-route: $(PARTITION_GRT)

$(PARTITION_DIR)/7_global_route.stamp: FORCE | $(PARTITION_CTS)
	$(call stamp,$@,$(PARTITION_CTS) $(PARTITION_SDC) $(PARTITION_SHIFT_SDC) $(PARTITION_LATE) flow/partition/global_route.tcl,$(PNR_VERSION))
$(PARTITION_GRT): $(PARTITION_DIR)/7_global_route.stamp
	SOURCE=$(PARTITION_CTS) SDC=$(PARTITION_SDC) SHIFT_SDC=$(PARTITION_SHIFT_SDC) RESULT=$@ $(FAST_LIBS) \
	  $(call layout,flow/partition/global_route.tcl,$(PARTITION_DIR)/7_global_route.log)

PARTITION_DRT := $(PARTITION_DIR)/8_detail_route.odb

$(PARTITION_DIR)/8_detail_route.stamp: FORCE | $(PARTITION_GRT)
	$(call stamp,$@,$(PARTITION_GRT) $(PARTITION_SDC) $(PARTITION_LATE) flow/partition/detail_route.tcl,$(PNR_VERSION))
$(PARTITION_DRT): $(PARTITION_DIR)/8_detail_route.stamp
	SOURCE=$(PARTITION_GRT) SDC=$(PARTITION_SDC) RESULT=$@ $(FAST_LIBS) \
	  $(call layout,flow/partition/detail_route.tcl,$(PARTITION_DIR)/8_detail_route.log)

# The SRAM clocks' last stages sized on the extracted routes: a choosing session and an
# applying one.
PARTITION_ECO := $(PARTITION_DIR)/8_sram_clock.odb
PARTITION_ECO_CHOICES := $(PARTITION_DIR)/reports/sram_clock_eco.txt

$(PARTITION_DIR)/8_sram_clock.stamp: FORCE | $(PARTITION_DRT)
	$(call stamp,$@,$(PARTITION_DRT) $(PARTITION_SDC) $(PARTITION_LATE) flow/partition/sram_clock_eco.tcl,$(PNR_VERSION))
$(PARTITION_ECO): $(PARTITION_DIR)/8_sram_clock.stamp
	mkdir -p $(dir $(PARTITION_ECO_CHOICES))
	MODE=choose CHOICES=$(PARTITION_ECO_CHOICES) SOURCE=$(PARTITION_DRT) SDC=$(PARTITION_SDC) RESULT=$@ $(FAST_LIBS) \
	  $(call layout,flow/partition/sram_clock_eco.tcl,$(PARTITION_DIR)/8_sram_clock_choose.log)
	MODE=apply CHOICES=$(PARTITION_ECO_CHOICES) SOURCE=$(PARTITION_DRT) SDC=$(PARTITION_SDC) RESULT=$@ $(FAST_LIBS) \
	  $(call layout,flow/partition/sram_clock_eco.tcl,$(PARTITION_DIR)/8_sram_clock.log)

partition-route: $(PARTITION_ECO)

# FINAL DATABASE, GDS AND VIEWS
# The final folder holds what sign-off reads and what the chip's integration takes: the
# DEF, the netlist, the parasitics and the filled GDS. The views for the top lie apart, so
# that the stream, which reads every LEF beside the DEF, never takes the abstract.
PARTITION_FINAL_DIR := $(PARTITION_DIR)/final
PARTITION_FINAL := $(PARTITION_FINAL_DIR)/ppc_partition.odb
PARTITION_DEF := $(PARTITION_FINAL_DIR)/ppc_partition.def
PARTITION_MERGED := $(PARTITION_FINAL_DIR)/ppc_partition_merged.gds
PARTITION_GDS := $(PARTITION_FINAL_DIR)/ppc_partition.gds
PARTITION_VIEW_DIR := $(PARTITION_DIR)/views
PARTITION_VIEWS := $(PARTITION_VIEW_DIR)/ppc_partition.lef \
  $(foreach corner,slow typ fast,$(PARTITION_VIEW_DIR)/ppc_partition_$(corner).lib)

partition-final: $(PARTITION_GDS) $(PARTITION_VIEWS)

$(PARTITION_DIR)/9_final.stamp: FORCE | $(PARTITION_ECO)
	$(call stamp,$@,$(PARTITION_ECO) $(PARTITION_SDC) $(PARTITION_LATE) flow/partition/final.tcl,$(PNR_VERSION))
$(PARTITION_FINAL): $(PARTITION_DIR)/9_final.stamp
	SOURCE=$(PARTITION_ECO) SDC=$(PARTITION_SDC) RESULT=$@ $(FAST_LIBS) \
	  $(call layout,flow/partition/final.tcl,$(PARTITION_DIR)/9_final.log)
$(PARTITION_DEF): $(PARTITION_FINAL)
	test -s $@

# The kit's layer file with the LEF and map files named in full, so that the stream
# keeps every via whatever folder it runs in.
KLAYOUT := klayout
PARTITION_LYT := $(PARTITION_FINAL_DIR)/sg13g2.lyt
CELL_GDS := $(PLATFORM_DIR)/gds/sg13g2_stdcell.gds
SRAM_GDS := $(PLATFORM_DIR)/gds/$(SRAM).gds
SRAM_EMPTY_CELLS := RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
KIT_KLAYOUT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

$(PARTITION_LYT): $(PLATFORM_DIR)/sg13g2.lyt
	mkdir -p $(dir $@)
	sed -e 's|<lef-files></lef-files>|<lef-files>$(TECH_LEF)</lef-files><lef-files>$(CELL_LEF)</lef-files><lef-files>$(SRAM_LEF)</lef-files>|' \
	  -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' $< > $@
	grep -q '<lef-files>$(SRAM_LEF)</lef-files>' $@

# The kit's cell and SRAM layouts are merged into the DEF in KLayout, from the DEF's folder.
$(PARTITION_MERGED): $(PARTITION_DEF) $(PARTITION_LYT)
	cd $(PARTITION_FINAL_DIR) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz \
	  -rd design_name=ppc_partition -rd in_def=$(notdir $(PARTITION_DEF)) -rd tech_file=$(notdir $(PARTITION_LYT)) \
	  -rd layer_map= -rd seal_file= -rd in_files='$(CELL_GDS) $(SRAM_GDS)' -rd out_file=$(notdir $@) \
	  -r $(FLOW_HOME)/util/def2stream.py > $(notdir $(basename $@)).log 2>&1 || { tail -20 $(notdir $(basename $@)).log; exit 1; }

# Fill for the density rules by the kit's own fill rules, on the GDS alone, with metal
# fill at the rules' least spacing (Mn.j asks for 35% of every metal). The fill keeps out
# of the places where the top's wires and straps will lie, so the top takes the partition
# as it is.
FILL_METAL_DISTANCE := 0.42
$(PARTITION_FINAL_DIR)/fill.stamp: FORCE
	$(call stamp,$@,flow/partition/fill_gds.py flow/partition/fill_gaps.drc flow/common/fill_plan.tcl,$(FILL_METAL_DISTANCE))
$(PARTITION_GDS): $(PARTITION_MERGED) $(PARTITION_FINAL_DIR)/fill.stamp
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT) $(KLAYOUT) -n sg13g2 -zz -r flow/partition/fill_gds.py \
	  -rd output_file=$(abspath $@) -rd metal_distance=$(FILL_METAL_DISTANCE) \
	  -rd gap_fill=$(abspath flow/partition/fill_gaps.drc) -rd fill_plan=$(abspath flow/common/fill_plan.tcl) $(abspath $<) \
	  > $(PARTITION_FINAL_DIR)/fill.log 2>&1 || { tail -20 $(PARTITION_FINAL_DIR)/fill.log; exit 1; }

# Views of the routed partition for the top, each corner in a session of its own and from
# constraints without the input driving cell, which the model would count into every arc.
$(PARTITION_VIEW_DIR)/views.sdc: $(PARTITION_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

$(PARTITION_VIEW_DIR)/ppc_partition_%.lib: $(PARTITION_FINAL) $(PARTITION_VIEW_DIR)/views.sdc flow/partition/views.tcl flow/common/fill_plan.tcl flow/common/parasitics.tcl
	SOURCE=$(PARTITION_FINAL) CORNER=$* CORNER_LIBS='$(CORNER_LIBS_$*)' SDC=$(PARTITION_VIEW_DIR)/views.sdc RESULT=$@ \
	  $(if $(filter slow,$*),LEF=$(PARTITION_VIEW_DIR)/ppc_partition.lef) \
	  $(call layout,flow/partition/views.tcl,$(PARTITION_VIEW_DIR)/$*.log)

$(PARTITION_VIEW_DIR)/ppc_partition.lef: $(PARTITION_VIEW_DIR)/ppc_partition_slow.lib
	test -s $@

# PICTURE AND FLOORPLAN CHECK
OPENROAD := openroad -exit -no_init -threads $(THREADS)
PARTITION_PLACED_DEF := $(PARTITION_DIR)/4_global_place.def

partition-image: $(PARTITION_DIR)/placed.png
$(PARTITION_DIR)/placed.png: $(PARTITION_PLACED)
	DEF=$(PARTITION_PLACED_DEF) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/common/save_image.tcl > $(PARTITION_DIR)/placed_image.log 2>&1

check-floorplan: $(PARTITION_PLACED)
	DEF=$(PARTITION_PLACED_DEF) $(OPENROAD) scripts/check_floorplan.tcl > $(PARTITION_DIR)/check_floorplan.log 2>&1 \
	  || { grep "FAIL\|Error" $(PARTITION_DIR)/check_floorplan.log; exit 1; }
	@grep "^PASS\|^NOTE\|faults" $(PARTITION_DIR)/check_floorplan.log

# EQUIVALENCE
# The placed partition against its RTL, in functional mode with scan held off.
PARTITION_REFERENCE := $(PARTITION_DIR)/reference/ppc_partition.v

$(PARTITION_DIR)/reference.stamp: FORCE
	$(call stamp,$@,$(PARTITION_RTL) tools/tools.mk,$(SYNTH_VERSION) $(PARAMETERS))
$(PARTITION_REFERENCE): $(PARTITION_DIR)/reference.stamp
	mkdir -p $(dir $@)
	$(call write_reference,ppc_partition,$@,$(PARTITION_RTL),,scan_out)

partition-equiv: $(PARTITION_DIR)/equiv/proved
$(PARTITION_DIR)/equiv.stamp: FORCE | $(PARTITION_PLACED) $(PARTITION_REFERENCE)
	$(call stamp,$@,$(PARTITION_DIR)/4_global_place.v $(PARTITION_REFERENCE) tools/tools.mk tools/equiv_job.py,$(EQUIV_VERSION))
$(PARTITION_DIR)/equiv/proved: $(PARTITION_DIR)/equiv.stamp
	rm -f $@
	$(call prove_equal,ppc_partition,$(PARTITION_REFERENCE),$(PARTITION_DIR)/4_global_place.v,\
	  $(PARTITION_DIR)/equiv/job.yaml,core_clk,scan_en=0,core_rst_n=0,scan_out,$(SYNTH_DIR)/partition/stages)
	touch $@

# CONTINUOUS INTEGRATION
# The partition through global placement, its floorplan check and its proof, then the
# early sign-off of the placed partition and of the synthesized top.
SIGNOFF := signoff

# PARTITION BENCH
# At partition level the top's RTL is part of the bench, which may not override the
# design's parameters and is built around the partition's netlist too, which has none.
# The partition's sign-off therefore takes a copy of the top's RTL with the partitions
# at their default W, written only where that equals the top's W.
PARTITION_BENCH_TOP := $(BUILD)/bench/nazca_ppc.v
.PHONY: partition-bench
partition-bench: $(PARTITION_BENCH_TOP)
$(PARTITION_BENCH_TOP): rtl/nazca_ppc.v rtl/ppc_partition.v scripts/partition_bench.py
	mkdir -p $(dir $@)
	python3 scripts/partition_bench.py rtl/nazca_ppc.v rtl/ppc_partition.v $@

ci-flow: partition-place check-floorplan
ci-equiv: partition-equiv
ci-top: top-place check-top-floorplan power-sources
# The top's early run reads the synthesized netlist as the layout takes it, without W on
# the partition instances, which the timer's netlist reader refuses.
ci-early: $(PARTITION_PLACED) $(TOP_NETLIST) partition-bench
	$(MAKE) --no-print-directory $(TOP_LAYOUT_NETLIST)
	$(SIGNOFF) run signoff/ppc_partition.toml --early $(PARTITION_PLACED_DEF)
	$(SIGNOFF) run signoff/nazca_ppc.toml --early $(TOP_LAYOUT_NETLIST)
ci: tools-present model-test ci-bench ci-flow ci-equiv ci-early ci-top ci-scan xcheck w-variants reset-skew-variant frontend-sweep frontend-sweep-old reset-drain reset-drain-fault strict-antenna-fault

tools-present:
	@for tool in $(TOOLS_PRESENT) $(SIGNOFF) openroad python3; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; done

model-test:
	python3 tests/test_model.py

# The bench, its mutants and the lock through the sign-off command, on the RTL. The top's
# design takes the partition's patched copy, and the partition's bench the top's RTL at
# the partition's W, so those copies are made first.
ci-bench:
	$(MAKE) --no-print-directory eco-src partition-bench
	$(SIGNOFF) run signoff/nazca_ppc.toml --only lock,design,bench,mutants -j $(THREADS) --out $(BUILD)/signoff/ci_top
	$(SIGNOFF) run signoff/ppc_partition.toml --only lock,design -j $(THREADS) --out $(BUILD)/signoff/ci_partition
	$(MAKE) --no-print-directory eco-model-test eco-bench-old-check
	$(SIGNOFF) run signoff/ppc_partition_eco.toml --only lock,design,bench -j $(THREADS) --out $(BUILD)/signoff/ci_partition_eco

# OWN SIMULATIONS
# The four-state check that no control output is unknown after reset, and the bench's
# smoke case on the RTL built with the other values of W (the sign-off bench overrides no
# parameter, so these runs take a copy of the RTL with another default).
VARIANT_DIR := $(BUILD)/variants

xcheck:
	$(call four_state,nazca_ppc_xcheck_tb,tests/xcheck/nazca_ppc_xcheck_tb.sv $(RTL),$(BUILD)/xcheck/xcheck.log)

w-variants: w5-variant w6-variant top-w6-variant
w%-variant:
	rm -rf $(VARIANT_DIR)/w$* && mkdir -p $(VARIANT_DIR)/w$*
	for file in $(RTL); do sed -E 's/^( *parameter W = )[0-9]+/\1$*/' $$file > $(VARIANT_DIR)/w$*/$$(basename $$file); done
	test "$$(grep -l 'parameter W = $*' $(VARIANT_DIR)/w$*/*.v | wc -l)" -ge 2
	$(call bench_run,$(addprefix $(VARIANT_DIR)/w$*/,$(notdir $(RTL))) tb/nazca_ppc_tb.sv,+case=w$*_smoke,$(VARIANT_DIR)/w$*.log)

# The top alone built with W = 6: its partitions take W from it.
top-w6-variant:
	rm -rf $(VARIANT_DIR)/top_w6 && mkdir -p $(VARIANT_DIR)/top_w6
	sed -E 's/^( *parameter W = )[0-9]+/\16/' rtl/nazca_ppc.v > $(VARIANT_DIR)/top_w6/nazca_ppc.v
	test "$$(grep -c '^ *parameter W = 6' $(VARIANT_DIR)/top_w6/nazca_ppc.v)" -eq 1
	$(call bench_run,$(VARIANT_DIR)/top_w6/nazca_ppc.v $(filter-out rtl/nazca_ppc.v,$(RTL)) tb/nazca_ppc_tb.sv,+case=w6_smoke,$(VARIANT_DIR)/top_w6.log)

# The estimator case with u_part2's reset pin 5 ns behind its wire's driver. The bench
# releases core_rst_n at a falling core_clk edge, 3.57 ns ahead of a rising one: a pin
# that follows the raw pin then leaves reset an edge after the other partitions, and a pin
# driven from a rising edge still leaves reset with them.
RESET_SKEW_NS := 5.0
reset-skew-variant:
	rm -rf $(VARIANT_DIR)/reset_skew && mkdir -p $(VARIANT_DIR)/reset_skew
	python3 scripts/late_reset.py rtl/nazca_ppc.v $(VARIANT_DIR)/reset_skew/nazca_ppc.v --delay-ns $(RESET_SKEW_NS)
	$(call bench_run,$(VARIANT_DIR)/reset_skew/nazca_ppc.v $(filter-out rtl/nazca_ppc.v,$(RTL)) tb/nazca_ppc_tb.sv,+case=estimator,$(VARIANT_DIR)/reset_skew.log)

# PICTURES FOR THE DOCUMENTS
# doc/images holds these files as generated here, from the placed databases.
pictures: $(PARTITION_PLACED) $(TOP_PLACED)
	mkdir -p doc/images
	DEF=$(PARTITION_PLACED_DEF) IMAGE=$(abspath doc/images/ppc_partition_placed.png) RESOLUTION=2.0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/save_image.tcl > $(BUILD)/pictures.log 2>&1
	DEF=$(TOP_PLACED_DEF) IMAGE=$(abspath doc/images/nazca_ppc_placed.png) WIDTH=900 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/picture.tcl >> $(BUILD)/pictures.log 2>&1

pictures-routed: $(PARTITION_DEF) $(TOP_FINAL_DEF)
	mkdir -p doc/images
	DEF=$(PARTITION_DEF) IMAGE=$(abspath doc/images/ppc_partition_routed.png) RESOLUTION=2.0 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/save_image.tcl > $(BUILD)/pictures_routed.log 2>&1
	DEF=$(TOP_FINAL_DEF) IMAGE=$(abspath doc/images/nazca_ppc_routed.png) WIDTH=1200 \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/top/picture.tcl >> $(BUILD)/pictures_routed.log 2>&1

# The README's picture: the routed, filled top from its GDS, with the partitions' SRAMs,
# the spine's cells and its Metal3 buses.
.PHONY: picture-readme
picture-readme:
	test -s $(TOP_FINAL_GDS)
	mkdir -p doc/images
	QT_QPA_PLATFORM=offscreen $(KLAYOUT) -zz -r scripts/render_top.py -rd gds=$(abspath $(TOP_FINAL_GDS)) \
	  -rd image=$(abspath doc/images/nazca_ppc_top.png) -rd width=900 > $(BUILD)/picture_readme.log 2>&1 \
	  || { tail -5 $(BUILD)/picture_readme.log; exit 1; }

include flow/top/top.mk
include tests/scan/scan.mk
include scripts/flat_timing.mk
include scripts/check_final.mk
include scripts/equiv_units.mk

# SIGN-OFF
# The 1.1 partition from its sources to its filled GDS, its digest against the released
# one, the metal-only ECO of release 1.2 on its final database, the top of release 1.3
# laid out on the ECO partition's views, the sign-off of each level, and the project's own
# checks of what the sign-off does not measure. The build steps stop the target; after
# them every step runs, and the target fails at the end if any of them failed. Flat
# timing reads the parasitics that each level's sign-off extracts at each corner.
# The sign-off's own jobs; the layout's thread count stays THREADS.
SIGNOFF_JOBS ?= $(THREADS)
SIGNOFF_CORNER_slow := slow_1p08V_125C
SIGNOFF_CORNER_fast := fast_1p32V_m40C
SIGNOFF_TOP_OUT := $(BUILD)/signoff/nazca_ppc
SIGNOFF_PARTITION_OUT := $(BUILD)/signoff/ppc_partition_eco
SIGNOFF_FAILED := $(BUILD)/signoff/failed.txt

# Each step is a line of its own and notes its own failure, so that make -n prints the
# sign-off runs rather than starting them. The folder of that note is made even under -n,
# where the recursive lines still run.
signoff:
	$(MAKE) --no-print-directory partition-final
	$(MAKE) --no-print-directory eco-src partition-bench eco-partition-gds eco-views eco-synth
	$(MAKE) --no-print-directory top-gds
	+mkdir -p $(dir $(SIGNOFF_FAILED))
	rm -f $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/ppc_partition_eco.toml -j $(SIGNOFF_JOBS) || echo ppc_partition_eco >> $(SIGNOFF_FAILED)
	$(SIGNOFF) run signoff/nazca_ppc.toml -j $(SIGNOFF_JOBS) || echo nazca_ppc >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory top-clock-report || echo top-clock-report >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory scan-shift || echo scan-shift >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory check-final || echo check-final >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory flat-timing || echo flat-timing >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory ir-total || echo ir-total >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory power-sources || echo power-sources >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory partition-xor || echo partition-xor >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-xor || echo eco-xor >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory equiv-units || echo equiv-units >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-equiv-old || echo eco-equiv-old >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory eco-bench-old-check || echo eco-bench-old-check >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory store-depths || echo store-depths >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory partition-view-check || echo partition-view-check >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory strict-antenna-fault || echo strict-antenna-fault >> $(SIGNOFF_FAILED)
	$(MAKE) --no-print-directory strict-antenna || echo strict-antenna >> $(SIGNOFF_FAILED)
	@if [ -s $(SIGNOFF_FAILED) ]; then echo "make signoff: failed: $$(tr '\n' ' ' < $(SIGNOFF_FAILED))"; exit 1; fi

include eco/src.mk
include eco/eco.mk
include scripts/store_depths.mk
include flow/views.mk
include scripts/partition_view.mk
include scripts/merged_checks.mk
include scripts/strict_antenna.mk
include tools/breakdown.mk
include tools/timed_sim.mk
include tests/frontend/frontend.mk
include tools/reset_sim.mk
include tests/reset_drain/reset_drain.mk

clean:
	rm -rf $(SYNTH_DIR) $(PARTITION_DIR)/*.odb $(PARTITION_DIR)/*.def $(PARTITION_DIR)/*.v \
	  $(PARTITION_DIR)/*.stamp $(PARTITION_DIR)/*.log $(PARTITION_DIR)/reports $(PARTITION_DIR)/equiv \
	  $(PARTITION_DIR)/reference $(PARTITION_DIR)/placed.png $(PARTITION_FINAL_DIR) $(PARTITION_VIEW_DIR)

FORCE:
