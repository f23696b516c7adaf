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

$(VIEW_DIR)/ppc_partition_%.lib: $(VIEW_SOURCE) $(VIEW_SDC) flow/top/abstract.tcl
	SOURCE=$(VIEW_SOURCE) CORNER=$* CORNER_LIBS='$(CORNER_LIBS_$*)' SDC=$(VIEW_SDC) RESULT=$@ \
	  $(if $(filter slow,$*),LEF=$(PARTITION_LEF)) \
	  $(call layout,flow/top/abstract.tcl,$(VIEW_DIR)/$*.log)

$(PARTITION_LEF): $(VIEW_DIR)/ppc_partition_slow.lib
	test -s $@

# The top's sign-off configuration reads the views of every corner, also in its early run.
ci-early: top-views

# NETLIST FOR LAYOUT
# The netlist reader of the layout flow takes no parameter on an instance of a cell from
# Liberty, so the partitions lose theirs. The views come from a partition built with the
# same W.
TOP_LAYOUT_NETLIST := $(TOP_DIR)/nazca_ppc.v
$(TOP_LAYOUT_NETLIST): $(TOP_NETLIST)
	mkdir -p $(dir $@)
	sed -E 's/^( *ppc_partition) #\(\.W\([^)]*\)\) /\1 /' $< > $@
	test "$$(grep -c '^ *ppc_partition u_part' $@)" -eq 4

# STAGES
# Each stage reads the database of the one before and writes its own.
export PARTITION_LEF PARTITION_LIB
TOP_COMMON := flow/common/kit.tcl flow/common/cells.tcl flow/common/checks.tcl \
  flow/top/settings.tcl flow/top/design.tcl
TOP_VIEWS := $(PARTITION_LEF) $(PARTITION_LIB)
TOP_FLOORPLAN := $(TOP_DIR)/1_floorplan.odb
TOP_PINS := $(TOP_DIR)/2_pins.odb
TOP_GRID := $(TOP_DIR)/3_grid.odb
TOP_PLACED := $(TOP_DIR)/4_global_place.odb
TOP_PLACED_DEF := $(TOP_DIR)/4_global_place.def

top-floorplan: $(TOP_FLOORPLAN)
top-pins: $(TOP_PINS)
top-grid: $(TOP_GRID)
top-place: $(TOP_PLACED)

$(TOP_DIR)/1_floorplan.stamp: FORCE | $(TOP_LAYOUT_NETLIST) $(TOP_VIEWS)
	$(call stamp,$@,$(TOP_LAYOUT_NETLIST) $(TOP_SDC) $(TOP_VIEWS) $(TOP_COMMON) flow/top/floorplan.tcl,$(PNR_VERSION))
$(TOP_FLOORPLAN): $(TOP_DIR)/1_floorplan.stamp
	NETLIST=$(TOP_LAYOUT_NETLIST) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/floorplan.tcl,$(TOP_DIR)/1_floorplan.log)

$(TOP_DIR)/2_pins.stamp: FORCE | $(TOP_FLOORPLAN)
	$(call stamp,$@,$(TOP_FLOORPLAN) $(TOP_COMMON) flow/top/pins.tcl,$(PNR_VERSION))
$(TOP_PINS): $(TOP_DIR)/2_pins.stamp
	SOURCE=$(TOP_FLOORPLAN) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/pins.tcl,$(TOP_DIR)/2_pins.log)

$(TOP_DIR)/3_grid.stamp: FORCE | $(TOP_PINS)
	$(call stamp,$@,$(TOP_PINS) $(TOP_COMMON) flow/top/grid.tcl,$(PNR_VERSION))
$(TOP_GRID): $(TOP_DIR)/3_grid.stamp
	SOURCE=$(TOP_PINS) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/grid.tcl,$(TOP_DIR)/3_grid.log)

$(TOP_DIR)/4_global_place.stamp: FORCE | $(TOP_GRID)
	$(call stamp,$@,$(TOP_GRID) $(TOP_COMMON) flow/top/global_place.tcl,$(PNR_VERSION))
$(TOP_PLACED): $(TOP_DIR)/4_global_place.stamp
	SOURCE=$(TOP_GRID) SDC=$(TOP_SDC) RESULT=$@ \
	  $(call layout,flow/top/global_place.tcl,$(TOP_DIR)/4_global_place.log)

# PICTURE AND FLOORPLAN CHECK
top-image: $(TOP_DIR)/placed.png
$(TOP_DIR)/placed.png: $(TOP_PLACED) flow/top/picture.tcl
	DEF=$(TOP_PLACED_DEF) IMAGE=$(abspath $@) QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) flow/top/picture.tcl > $(TOP_DIR)/placed_image.log 2>&1

check-top-floorplan: $(TOP_PLACED)
	DEF=$(TOP_PLACED_DEF) $(OPENROAD) scripts/check_top_floorplan.tcl > $(TOP_DIR)/check_floorplan.log 2>&1 \
	  || { grep "FAIL\|Error" $(TOP_DIR)/check_floorplan.log; exit 1; }
	@grep "^PASS\|^NOTE\|faults" $(TOP_DIR)/check_floorplan.log

# IR DROP OF BOTH LEVELS
# Static drop scales with current, so the two levels' figures at the workload power add
# and are scaled to 1.25 times that power.
ir-total:
	python3 scripts/ir_total.py $(BUILD)/signoff/nazca_ppc/report.json $(BUILD)/signoff/ppc_partition/report.json

clean-top:
	rm -rf $(VIEW_DIR) $(TOP_DIR)/reports $(TOP_DIR)/*.odb $(TOP_DIR)/*.def $(TOP_DIR)/*.v \
	  $(TOP_DIR)/*.stamp $(TOP_DIR)/*.log $(TOP_DIR)/placed.png $(TOP_DIR)/power_taps.txt
