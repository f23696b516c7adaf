# TOP LEVEL LAYOUT
# The top is placed against views of the placed partition: a LEF abstract and one
# timing view for each corner.
TOP_DIR := $(BUILD)/top
VIEW_DIR := $(TOP_DIR)/views
PARTITION_LEF := $(VIEW_DIR)/ppc_partition.lef
PARTITION_LIB := $(VIEW_DIR)/ppc_partition_slow.lib
VIEW_SOURCE ?= $(PARTITION_PLACED)
VIEW_SDC := $(VIEW_DIR)/views.sdc
CORNERS := slow typ fast

CELL_LIB_TYP ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib
CELL_LIB_FAST ?= $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
SRAM_LIB_TYP ?= $(PLATFORM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib
SRAM_LIB_FAST ?= $(PLATFORM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib
CORNER_LIBS_slow := $(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)
CORNER_LIBS_typ := $(CELL_LIB_TYP) $(SRAM_LIB_TYP)
CORNER_LIBS_fast := $(CELL_LIB_FAST) $(SRAM_LIB_FAST)

.PHONY: top-views top-floorplan top-pins top-grid top-place top-image check-top-floorplan ir-total \
  clean-top

# PARTITION VIEWS
# Each corner's view is written in a session of its own. The views' constraints leave out
# the input driving cell, which the timing model would otherwise count into every arc.
top-views: $(PARTITION_LEF) $(foreach corner,$(CORNERS),$(VIEW_DIR)/ppc_partition_$(corner).lib)

$(VIEW_SDC): $(PARTITION_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@

# Once the partition of release 1.2 is built, the metal-only ECO writes its views beside
# its final DEF, and the top takes copies of those in place of views of the placed
# partition.
ECO_PARTITION_BUILD := $(BUILD)/eco/partition
ROUTED_VIEW_DIR := $(ECO_PARTITION_BUILD)/views
ROUTED_PARTITION := $(wildcard $(ECO_PARTITION_BUILD)/final/ppc_partition.def $(ROUTED_VIEW_DIR)/ppc_partition_slow.lib)

ifeq ($(words $(ROUTED_PARTITION)),2)
$(VIEW_DIR)/ppc_partition_%.lib: $(ROUTED_VIEW_DIR)/ppc_partition_%.lib
	mkdir -p $(dir $@)
	cp $< $@

$(PARTITION_LEF): $(ROUTED_VIEW_DIR)/ppc_partition.lef
	mkdir -p $(dir $@)
	cp $< $@
else
$(VIEW_DIR)/ppc_partition_%.lib: $(VIEW_SOURCE) $(VIEW_SDC) flow/top/abstract.tcl
	SOURCE=$(VIEW_SOURCE) CORNER=$* CORNER_LIBS='$(CORNER_LIBS_$*)' SDC=$(VIEW_SDC) RESULT=$@ \
	  $(if $(filter slow,$*),LEF=$(PARTITION_LEF)) \
	  $(call layout,flow/top/abstract.tcl,$(VIEW_DIR)/$*.log)

$(PARTITION_LEF): $(VIEW_DIR)/ppc_partition_slow.lib
	test -s $@
endif

# The top's sign-off configuration reads the views of every corner, also in its early run.
ci-early: top-views

# NETLIST FOR LAYOUT
# The netlist reader of the layout flow takes no parameter on an instance of a cell from
# Liberty, so the partitions lose theirs. The views come from a partition built with the
# same W.
TOP_LAYOUT_NETLIST := $(TOP_DIR)/nazca_ppc.v
TOP_SHIFT_SDC := constraints/nazca_ppc_shift.sdc
$(TOP_LAYOUT_NETLIST): $(TOP_NETLIST)
	mkdir -p $(dir $@)
	sed -E 's/^( *ppc_partition) #\(\.W\([^)]*\)\) /\1 /' $< > $@
	test "$$(grep -c '^ *ppc_partition u_part' $@)" -eq 4

# STAGES
# Each stage reads the database of the one before and writes its own. Stages behind the
# clock tree time the slow and fast corners together, with propagated clocks.
export PARTITION_LEF PARTITION_LIB
PARTITION_LIB_FAST := $(VIEW_DIR)/ppc_partition_fast.lib
TOP_COMMON := $(LAYOUT_HOOKS) flow/common/kit.tcl flow/common/cells.tcl flow/common/checks.tcl \
  flow/top/settings.tcl flow/top/design.tcl
TOP_VIEWS := $(PARTITION_LEF) $(PARTITION_LIB)
TOP_FLOORPLAN := $(TOP_DIR)/1_floorplan.odb
TOP_SCAN := $(TOP_DIR)/2_scan.odb
TOP_PINS := $(TOP_DIR)/3_pins.odb
TOP_GRID := $(TOP_DIR)/4_grid.odb
TOP_PORT_BUFFERS := $(TOP_DIR)/5_port_buffers.odb
TOP_PLACED := $(TOP_DIR)/6_global_place.odb
TOP_PLACED_DEF := $(TOP_DIR)/6_global_place.def
TOP_CLOCK_TREE := $(TOP_DIR)/7_clock_tree.odb
TOP_REPAIRED := $(TOP_DIR)/8_repair.odb
TOP_GLOBAL_ROUTE := $(TOP_DIR)/9_global_route.odb
TOP_ROUTED := $(TOP_DIR)/10_detail_route.odb
TOP_ECO := $(TOP_DIR)/11_eco.odb
TOP_FINAL_DIR := $(TOP_DIR)/final
TOP_FINAL_DEF := $(TOP_FINAL_DIR)/nazca_ppc.def
TOP_FINAL_GDS := $(TOP_FINAL_DIR)/nazca_ppc.gds
CORNER_ENV := CLOCK_TREE_BUILT=1 FAST_LIBS='$(CORNER_LIBS_fast) $(PARTITION_LIB_FAST)'

.PHONY: top-scan top-port-buffers top-clock-tree top-repair top-global-route top-route top-eco top-final top-gds top-clock-report

top-floorplan: $(TOP_FLOORPLAN)
top-scan: $(TOP_SCAN)
top-pins: $(TOP_PINS)
top-grid: $(TOP_GRID)
top-port-buffers: $(TOP_PORT_BUFFERS)
top-place: $(TOP_PLACED)
top-clock-tree: $(TOP_CLOCK_TREE)
top-repair: $(TOP_REPAIRED)
top-global-route: $(TOP_GLOBAL_ROUTE)
top-route: $(TOP_ROUTED)
top-eco: $(TOP_ECO)
top-final: $(TOP_FINAL_DEF)

# Every corner's view is brought up to date ahead of the first stage, since the later
# stages and the sign-off read the fast and typical views too.
$(TOP_DIR)/1_floorplan.stamp: FORCE | $(TOP_LAYOUT_NETLIST) top-views
	$(call stamp,$@,$(TOP_LAYOUT_NETLIST) $(TOP_SDC) $(TOP_VIEWS) $(TOP_COMMON) flow/top/floorplan.tcl,$(PNR_VERSION))
$(TOP_FLOORPLAN): $(TOP_DIR)/1_floorplan.stamp
	NETLIST=$(TOP_LAYOUT_NETLIST) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/2_scan.stamp: FORCE | $(TOP_FLOORPLAN)
	$(call stamp,$@,$(TOP_FLOORPLAN) $(TOP_COMMON) flow/top/scan_swap.tcl,$(PNR_VERSION))
$(TOP_SCAN): $(TOP_DIR)/2_scan.stamp
	SOURCE=$(TOP_FLOORPLAN) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/scan_swap.tcl,$(TOP_DIR)/2_scan.log)

$(TOP_DIR)/3_pins.stamp: FORCE | $(TOP_SCAN)
	$(call stamp,$@,$(TOP_SCAN) $(TOP_COMMON) flow/top/pins.tcl,$(PNR_VERSION))
$(TOP_PINS): $(TOP_DIR)/3_pins.stamp
	SOURCE=$(TOP_SCAN) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/pins.tcl,$(TOP_DIR)/3_pins.log)

$(TOP_DIR)/4_grid.stamp: FORCE | $(TOP_PINS)
	$(call stamp,$@,$(TOP_PINS) $(TOP_COMMON) flow/top/grid.tcl flow/common/fill_plan.tcl,$(PNR_VERSION))
$(TOP_GRID): $(TOP_DIR)/4_grid.stamp
	SOURCE=$(TOP_PINS) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/grid.tcl,$(TOP_DIR)/4_grid.log)

$(TOP_DIR)/5_port_buffers.stamp: FORCE | $(TOP_GRID)
	$(call stamp,$@,$(TOP_GRID) $(TOP_COMMON) flow/top/port_buffers.tcl,$(PNR_VERSION))
$(TOP_PORT_BUFFERS): $(TOP_DIR)/5_port_buffers.stamp
	SOURCE=$(TOP_GRID) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/port_buffers.tcl,$(TOP_DIR)/5_port_buffers.log)

$(TOP_DIR)/6_global_place.stamp: FORCE | $(TOP_PORT_BUFFERS)
	$(call stamp,$@,$(TOP_PORT_BUFFERS) $(TOP_COMMON) flow/top/global_place.tcl flow/top/scan_stitch.tcl,$(PNR_VERSION))
$(TOP_PLACED): $(TOP_DIR)/6_global_place.stamp
	SOURCE=$(TOP_PORT_BUFFERS) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/global_place.tcl,$(TOP_DIR)/6_global_place.log)

$(TOP_DIR)/7_clock_tree.stamp: FORCE | $(TOP_PLACED)
	$(call stamp,$@,$(TOP_PLACED) $(TOP_COMMON) flow/top/clock_tree.tcl,$(PNR_VERSION))
$(TOP_CLOCK_TREE): $(TOP_DIR)/7_clock_tree.stamp
	SOURCE=$(TOP_PLACED) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/clock_tree.tcl,$(TOP_DIR)/7_clock_tree.log)

$(TOP_DIR)/8_repair.stamp: FORCE | $(TOP_CLOCK_TREE)
	$(call stamp,$@,$(TOP_CLOCK_TREE) $(PARTITION_LIB_FAST) $(TOP_SHIFT_SDC) $(TOP_COMMON) flow/top/repair.tcl,$(PNR_VERSION))
$(TOP_REPAIRED): $(TOP_DIR)/8_repair.stamp
	SOURCE=$(TOP_CLOCK_TREE) SDC=$(TOP_SDC) SHIFT_SDC=$(TOP_SHIFT_SDC) RESULT=$@ $(CORNER_ENV) \
	  $(call layout,flow/top/repair.tcl,$(TOP_DIR)/8_repair.log)

$(TOP_DIR)/9_global_route.stamp: FORCE | $(TOP_REPAIRED)
	$(call stamp,$@,$(TOP_REPAIRED) $(PARTITION_LIB_FAST) $(TOP_COMMON) flow/top/global_route.tcl flow/common/fill_plan.tcl,$(PNR_VERSION))
$(TOP_GLOBAL_ROUTE): $(TOP_DIR)/9_global_route.stamp
	SOURCE=$(TOP_REPAIRED) SDC=$(TOP_SDC) RESULT=$@ $(CORNER_ENV) \
	  $(call layout,flow/top/global_route.tcl,$(TOP_DIR)/9_global_route.log)

$(TOP_DIR)/10_detail_route.stamp: FORCE | $(TOP_GLOBAL_ROUTE)
	$(call stamp,$@,$(TOP_GLOBAL_ROUTE) $(PARTITION_LIB_FAST) $(TOP_COMMON) flow/top/detail_route.tcl,$(PNR_VERSION))
$(TOP_ROUTED): $(TOP_DIR)/10_detail_route.stamp
	SOURCE=$(TOP_GLOBAL_ROUTE) SDC=$(TOP_SDC) RESULT=$@ $(CORNER_ENV) \
	  $(call layout,flow/top/detail_route.tcl,$(TOP_DIR)/10_detail_route.log)

$(TOP_DIR)/11_eco.stamp: FORCE | $(TOP_ROUTED)
	$(call stamp,$@,$(TOP_ROUTED) $(PARTITION_LIB_FAST) $(TOP_COMMON) flow/common/parasitics.tcl flow/top/eco_parasitics.tcl flow/top/eco.tcl,$(PNR_VERSION))
$(TOP_ECO): $(TOP_DIR)/11_eco.stamp
	SOURCE=$(TOP_ROUTED) SDC=$(TOP_SDC) PARASITICS=$(TOP_DIR)/11_eco_routed $(CORNER_ENV) \
	  $(call layout,flow/top/eco_parasitics.tcl,$(TOP_DIR)/11_eco_parasitics.log)
	SOURCE=$(TOP_ROUTED) SDC=$(TOP_SDC) PARASITICS=$(TOP_DIR)/11_eco_routed RESULT=$@ $(CORNER_ENV) \
	  $(call layout,flow/top/eco.tcl,$(TOP_DIR)/11_eco.log)

$(TOP_DIR)/12_final.stamp: FORCE | $(TOP_ECO)
	$(call stamp,$@,$(TOP_ECO) $(PARTITION_LIB_FAST) $(TOP_COMMON) flow/common/parasitics.tcl flow/top/final.tcl,$(PNR_VERSION))
$(TOP_FINAL_DEF): $(TOP_DIR)/12_final.stamp
	mkdir -p $(TOP_FINAL_DIR)
	SOURCE=$(TOP_ECO) SDC=$(TOP_SDC) RESULT=$(TOP_DIR)/12_final.odb DEF=$@ $(CORNER_ENV) \
	  $(call layout,flow/top/final.tcl,$(TOP_DIR)/12_final.log)

# GDS
# The top's DEF with the kit's cells and the routed partition's GDS, merged in KLayout from
# the final folder. Its layer file names every LEF in full, the partition's abstract too.
KLAYOUT ?= klayout
TOP_LYT := $(TOP_FINAL_DIR)/sg13g2.lyt
# The SRAM's bit-cell frame cells have no layout in the kit's GDS.
SRAM_EMPTY_CELLS ?= RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)
PARTITION_FINAL_GDS := $(ECO_PARTITION_BUILD)/final/ppc_partition.gds

# The choice between the placed and the routed partition's views is made when make reads
# this file, so the partition goes to GDS in a make of its own first, and the top is then
# built in a second one, which takes the routed views.
top-gds:
	$(MAKE) --no-print-directory eco-partition-gds eco-views
	$(MAKE) --no-print-directory $(TOP_FINAL_GDS)

$(TOP_LYT): $(PLATFORM_DIR)/sg13g2.lyt $(PARTITION_LEF)
	mkdir -p $(dir $@)
	sed -e 's|<lef-files></lef-files>|<lef-files>$(TECH_LEF)</lef-files><lef-files>$(CELL_LEF)</lef-files><lef-files>$(abspath $(PARTITION_LEF))</lef-files>|' \
	  -e 's|<map-file>sg13g2.map</map-file>|<map-file>$(PLATFORM_DIR)/sg13g2.map</map-file>|' $< > $@
	grep -q '<lef-files>$(abspath $(PARTITION_LEF))</lef-files>' $@

TOP_MERGED_GDS := $(TOP_FINAL_DIR)/nazca_ppc_merged.gds

$(TOP_MERGED_GDS): $(TOP_FINAL_DEF) $(TOP_LYT) $(PARTITION_FINAL_GDS)
	cmp -s $(PARTITION_LEF) $(ROUTED_VIEW_DIR)/ppc_partition.lef || { echo "top GDS: the top was built on \
	  views of the placed partition, not the routed one's: run make top-gds"; exit 1; }
	cd $(TOP_FINAL_DIR) && GDS_ALLOW_EMPTY='$(SRAM_EMPTY_CELLS)' $(KLAYOUT) -zz -rd design_name=nazca_ppc -rd in_def=$(notdir $(TOP_FINAL_DEF)) \
	  -rd tech_file=$(notdir $(TOP_LYT)) -rd layer_map= -rd seal_file= \
	  -rd in_files='$(PLATFORM_DIR)/gds/sg13g2_stdcell.gds $(abspath $(PARTITION_FINAL_GDS))' \
	  -rd out_file=$(notdir $@) -r $(FLOW_HOME)/util/def2stream.py > merge.log 2>&1 \
	  || { tail -20 merge.log; exit 1; }

# Density fill in the top's own area. The partitions come filled, and are kept out and left
# as they are.
$(TOP_FINAL_DIR)/fill.stamp: FORCE
	$(call stamp,$@,flow/top/fill.drc,ppc_partition)
$(TOP_FINAL_GDS): $(TOP_MERGED_GDS) $(TOP_FINAL_DIR)/fill.stamp
	$(KLAYOUT) -b -r flow/top/fill.drc -rd input=$(abspath $<) -rd output=$(abspath $@) \
	  -rd partition=ppc_partition -rd threads=$(THREADS) > $(TOP_FINAL_DIR)/fill.log 2>&1 \
	  || { tail -20 $(TOP_FINAL_DIR)/fill.log; exit 1; }
	@grep '^fill:' $(TOP_FINAL_DIR)/fill.log

# FLAT CLOCK REPORT
# Insertion and skew over every flop and SRAM clock pin of the block, on both levels'
# routed netlists and parasitics.
PARTITION_FINAL_NETLIST := $(ECO_PARTITION_BUILD)/final/ppc_partition.v
PARTITION_FINAL_SPEF := $(ECO_PARTITION_BUILD)/final/ppc_partition.spef

# The partition inside the top's GDS must be the partition's own GDS, layer by layer.
.PHONY: partition-xor
partition-xor:
	test -s $(TOP_FINAL_GDS) && test -s $(PARTITION_FINAL_GDS)
	$(KLAYOUT) -b -r scripts/partition_xor.drc -rd top_gds=$(abspath $(TOP_FINAL_GDS)) \
	  -rd partition_gds=$(abspath $(PARTITION_FINAL_GDS)) -rd cell=ppc_partition -rd threads=$(THREADS) \
	  > $(TOP_FINAL_DIR)/partition_xor.log 2>&1 || { tail -5 $(TOP_FINAL_DIR)/partition_xor.log; exit 1; }
	@grep '^PARTITION XOR' $(TOP_FINAL_DIR)/partition_xor.log

top-clock-report: $(TOP_FINAL_DEF)
	TOP_NETLIST=$(TOP_FINAL_DIR)/nazca_ppc.v TOP_SPEF=$(TOP_FINAL_DIR)/nazca_ppc.spef \
	  PARTITION_NETLIST=$(PARTITION_FINAL_NETLIST) PARTITION_SPEF=$(PARTITION_FINAL_SPEF) \
	  LIBERTY='$(CELL_LIB_SLOW) $(SRAM_LIB_SLOW)' SDC=$(TOP_SDC) REPORT=$(TOP_DIR)/reports/clock_report.txt \
	  $(call layout,scripts/clock_report.tcl,$(TOP_DIR)/clock_report.log)
	@cat $(TOP_DIR)/reports/clock_report.txt

# PICTURE AND FLOORPLAN CHECK
top-image: $(TOP_DIR)/placed.png
$(TOP_DIR)/placed.png: $(TOP_PLACED) flow/top/picture.tcl
	DEF=$(TOP_PLACED_DEF) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/top/picture.tcl > $(TOP_DIR)/placed_image.log 2>&1

check-top-floorplan: $(TOP_PLACED)
	DEF=$(TOP_PLACED_DEF) PARTITION_STITCH_LOG=$(PARTITION_DIR)/4_global_place.log \
	  $(OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_DIR)/check_floorplan.log 2>&1 \
	  || { grep "FAIL\|Error" $(TOP_DIR)/check_floorplan.log; exit 1; }
	@grep "^PASS\|^NOTE\|faults" $(TOP_DIR)/check_floorplan.log

# The top configuration's supply sources must be the taps that the grid stage drew, which
# move with the die height.
.PHONY: power-sources
power-sources: $(TOP_GRID)
	python3 scripts/check_power_sources.py signoff/nazca_ppc.toml $(TOP_DIR)/power_taps.txt

# IR DROP OF BOTH LEVELS
# Static drop scales with current, so the two levels' figures at the workload power add
# and are scaled to 1.25 times that power.
ir-total:
	python3 scripts/ir_total.py $(SIGNOFF_TOP_OUT)/report.json $(SIGNOFF_PARTITION_OUT)/report.json

clean-top:
	rm -rf $(VIEW_DIR) $(TOP_DIR)/reports $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v \
	  $(TOP_DIR)/*.stamp $(TOP_DIR)/*.log $(TOP_DIR)/placed.png $(TOP_DIR)/power_taps.txt $(TOP_FINAL_DIR)
