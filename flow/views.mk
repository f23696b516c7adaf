# HAND-OFF VIEWS
# What the chip's integration takes, written into build/views from the signed-off
# databases once make signoff has run. Nothing here rebuilds a layout: the views are
# refused when a layout, view or constraint file differs from the one that the sign-off
# read, and the parasitics are the sign-off's own extraction of each corner.
VIEWS_DIR := $(BUILD)/views
VIEWS_WORK := $(BUILD)/views_work
VIEWS_CORNERS := slow typ fast
VIEWS_MODES := func shift
VIEWS_SIGNOFF_TOP ?= $(SIGNOFF_TOP_OUT)
VIEWS_SIGNOFF_PARTITION ?= $(SIGNOFF_PARTITION_OUT)
SIGNOFF_CORNER_typ := typ_1p20V_25C
TOP_FINAL_ODB := $(TOP_DIR)/12_final.odb
TOP_FINAL_NETLIST := $(TOP_FINAL_DIR)/nazca_ppc.v
TOP_TAPS := $(TOP_DIR)/power_taps.txt
# The top's own layout with the partition of the metal-only ECO.
VIEWS_TOP_DEF = $(TOP_FINAL_DEF)
VIEWS_TOP_GDS = $(TOP_FINAL_GDS)
VIEWS_TOP_NETLIST = $(TOP_FINAL_NETLIST)
VIEWS_PARTITION_DEF = $(ECO_PARTITION_DEF)
VIEWS_PARTITION_GDS = $(ECO_PARTITION_GDS)
VIEWS_PARTITION_ODB = $(ECO_PARTITION_FINAL)
VIEWS_PARTITION_NETLIST = $(ECO_PARTITION_FINAL_NETLIST)
# The top's sign-off reads the copies of the ECO partition's views that its flow took.
VIEWS_PARTITION_LEF = $(PARTITION_LEF)
VIEWS_PARTITION_VIEWS = $(VIEW_DIR)
PYTHON ?= python3

.PHONY: views views-check

# A stamp of files that must all exist; the sum of a missing one would pass unseen.
define views_stamp
	@ls $2 > /dev/null
	$(call stamp,$1,$2,$3)
endef

VIEWS := $(addprefix $(VIEWS_DIR)/,nazca_ppc.gds nazca_ppc.lef nazca_ppc.v nazca_ppc_pg.v \
  $(foreach corner,$(VIEWS_CORNERS),nazca_ppc_$(corner).lib) \
  $(foreach corner,$(VIEWS_CORNERS),nazca_ppc_$(corner).spef ppc_partition_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),nazca_ppc_$(mode).sdc))

views: $(VIEWS_DIR)/manifest.txt

# SIGNED-OFF SOURCES
# Each level's report gives the digest of every file that its run read, and its
# parasitics of each corner. VIEWS_UNREAD=1 lets through a file that a partial run did
# not read, and the manifest then says so.
VIEWS_SPEF_TOP = $(VIEWS_SIGNOFF_TOP)/parasitics/$(SIGNOFF_CORNER_$1).spef
VIEWS_SPEF_PARTITION = $(VIEWS_SIGNOFF_PARTITION)/parasitics/$(SIGNOFF_CORNER_$1).spef
VIEWS_PORT_SLACKS = $(VIEWS_SIGNOFF_TOP)/timing/func/$(SIGNOFF_CORNER_$1)/sta.tsv
VIEWS_PARTITION_LIBS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_PARTITION_VIEWS)/ppc_partition_$(corner).lib)
VIEWS_TOP_READ := $(VIEWS_TOP_DEF) $(VIEWS_TOP_GDS) $(VIEWS_PARTITION_LEF) $(VIEWS_PARTITION_LIBS) \
  $(foreach mode,$(VIEWS_MODES),constraints/nazca_ppc_$(mode).sdc)
VIEWS_PARTITION_READ := $(VIEWS_PARTITION_DEF) $(VIEWS_PARTITION_GDS)
VIEWS_SOURCES := $(VIEWS_SIGNOFF_TOP)/report.json $(VIEWS_SIGNOFF_PARTITION)/report.json \
  $(VIEWS_TOP_READ) $(VIEWS_PARTITION_READ) \
  $(foreach corner,$(VIEWS_CORNERS),$(call VIEWS_SPEF_TOP,$(corner)) $(call VIEWS_SPEF_PARTITION,$(corner)) \
    $(call VIEWS_PORT_SLACKS,$(corner)))

$(VIEWS_WORK)/sources.stamp: FORCE
	$(call views_stamp,$@,$(VIEWS_SOURCES) scripts/views_sources.py,$(VIEWS_UNREAD) \
	  $(foreach corner,$(VIEWS_CORNERS),$(SIGNOFF_CORNER_$(corner))))
$(VIEWS_WORK)/sources.txt: $(VIEWS_WORK)/sources.stamp
	$(PYTHON) scripts/views_sources.py $(if $(VIEWS_UNREAD),--unread) \
	  --level nazca_ppc $(VIEWS_SIGNOFF_TOP)/report.json $(VIEWS_TOP_READ) \
	  --level ppc_partition_eco $(VIEWS_SIGNOFF_PARTITION)/report.json $(VIEWS_PARTITION_READ) \
	  --corners $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(SIGNOFF_CORNER_$(corner))) > $@.new
	echo "inputs $$(cut -d" " -f1 $<)" >> $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# DATABASES, ABSTRACT AND NETLISTS WITH SUPPLIES
# Each database must write again the DEF that the sign-off read and the final netlist, so
# that the views made from it are of the signed-off layout.
VIEWS_PHYSICAL := flow/top/views_physical.tcl flow/top/settings.tcl flow/partition/route_settings.tcl

$(VIEWS_WORK)/physical.stamp: FORCE
	$(call views_stamp,$@,$(TOP_FINAL_ODB) $(VIEWS_PARTITION_ODB) $(VIEWS_PHYSICAL),$(PNR_VERSION))
$(VIEWS_WORK)/databases.txt: $(VIEWS_WORK)/physical.stamp $(VIEWS_WORK)/sources.txt
	SETTINGS=flow/top/settings.tcl SOURCE=$(TOP_FINAL_ODB) DEF=$(VIEWS_WORK)/nazca_ppc.def \
	  PLAIN_NETLIST=$(VIEWS_WORK)/nazca_ppc.v LEF=$(VIEWS_WORK)/abstract.lef NETLIST=$(VIEWS_WORK)/nazca_ppc_pg.v \
	  $(call layout,flow/top/views_physical.tcl,$(VIEWS_WORK)/physical_top.log)
	SETTINGS=flow/partition/route_settings.tcl SOURCE=$(VIEWS_PARTITION_ODB) DEF=$(VIEWS_WORK)/ppc_partition.def \
	  PLAIN_NETLIST=$(VIEWS_WORK)/ppc_partition.v NETLIST=$(VIEWS_WORK)/ppc_partition_pg.v \
	  $(call layout,flow/top/views_physical.tcl,$(VIEWS_WORK)/physical_partition.log)
	cmp $(VIEWS_WORK)/nazca_ppc.def $(VIEWS_TOP_DEF)
	cmp $(VIEWS_WORK)/nazca_ppc.v $(VIEWS_TOP_NETLIST)
	cmp $(VIEWS_WORK)/ppc_partition.def $(VIEWS_PARTITION_DEF)
	cmp $(VIEWS_WORK)/ppc_partition.v $(VIEWS_PARTITION_NETLIST)
	sha256sum $(TOP_FINAL_ODB) $(VIEWS_PARTITION_ODB) > $@

# GDS
$(VIEWS_DIR)/nazca_ppc.gds: $(VIEWS_WORK)/sources.txt
	mkdir -p $(dir $@)
	cp $(VIEWS_TOP_GDS) $@

# SPEF
# The sign-off extracts the nominal rules once and scales them per corner: slow has the
# max RC, fast the min RC. The partition's files go under each u_part instance.
$(VIEWS_DIR)/nazca_ppc_%.spef: $(VIEWS_WORK)/sources.txt
	mkdir -p $(dir $@)
	cp $(call VIEWS_SPEF_TOP,$*) $@

$(VIEWS_DIR)/ppc_partition_%.spef: $(VIEWS_WORK)/sources.txt
	mkdir -p $(dir $@)
	cp $(call VIEWS_SPEF_PARTITION,$*) $@

# LEF
# The abstract is held to the DEF: outline, every pin on its layer and edge, the supply
# pins at the taps, and obstructions on every layer that the block uses.
$(VIEWS_WORK)/lef.stamp: FORCE
	$(call views_stamp,$@,$(TOP_TAPS) $(TECH_LEF) $(CELL_LEF) $(VIEWS_PARTITION_LEF) scripts/views_lef.py)
$(VIEWS_DIR)/nazca_ppc.lef: $(VIEWS_WORK)/databases.txt $(VIEWS_WORK)/lef.stamp
	mkdir -p $(dir $@)
	$(PYTHON) scripts/views_lef.py --abstract $(VIEWS_WORK)/abstract.lef --def $(VIEWS_TOP_DEF) --taps $(TOP_TAPS) \
	  --tech-lef $(TECH_LEF) --macro-lefs $(CELL_LEF) $(VIEWS_PARTITION_LEF) --output $@.new \
	  > $(VIEWS_WORK)/lef.log || { cat $(VIEWS_WORK)/lef.log; exit 1; }
	mv $@.new $@

# NETLISTS
$(VIEWS_WORK)/netlist.stamp: FORCE
	$(call views_stamp,$@,$(CELL_LEF) $(SRAM_LEF) $(VIEWS_PARTITION_LEF) scripts/views_netlist.py)
$(VIEWS_DIR)/nazca_ppc.v: $(VIEWS_WORK)/databases.txt $(VIEWS_WORK)/netlist.stamp
	mkdir -p $(dir $@)
	$(PYTHON) scripts/views_netlist.py combine --top nazca_ppc --output $@.new \
	  $(VIEWS_TOP_NETLIST) $(VIEWS_PARTITION_NETLIST)
	mv $@.new $@

# Every instance but the fill cells, with each supply pin that its LEF gives on VDD or VSS.
$(VIEWS_DIR)/nazca_ppc_pg.v: $(VIEWS_DIR)/nazca_ppc.v $(VIEWS_WORK)/databases.txt $(VIEWS_WORK)/netlist.stamp
	$(PYTHON) scripts/views_netlist.py combine --top nazca_ppc --output $@.new \
	  $(VIEWS_WORK)/nazca_ppc_pg.v $(VIEWS_WORK)/ppc_partition_pg.v
	$(PYTHON) scripts/views_netlist.py supplies --netlist $@.new --reference $(VIEWS_DIR)/nazca_ppc.v \
	  --lefs $(CELL_LEF) $(SRAM_LEF) $(VIEWS_PARTITION_LEF) --left-out 'sg13g2_fill_\d+'
	mv $@.new $@

# LIBERTY
# One corner a session, from the functional constraints without the input driving cell,
# which the model would count into every arc, and with the sign-off's parasitics. The
# asynchronous resets are bounded by set_max_delay alone, which the model can't carry, so
# their checks are written as recovery and removal, as they are at the registers.
VIEWS_SESSION := flow/common/kit.tcl flow/common/cells.tcl flow/common/checks.tcl flow/top/views_session.tcl
VIEWS_MODEL_SDC := $(VIEWS_WORK)/model_func.sdc
VIEWS_RESET_PINS := core_rst_n reg_rst_n

$(VIEWS_MODEL_SDC): $(TOP_SDC)
	mkdir -p $(dir $@)
	grep -v set_driving_cell $< > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PRECIOUS: $(VIEWS_WORK)/model_%.stamp
$(VIEWS_WORK)/model_%.stamp: FORCE
	$(call views_stamp,$@,$(CORNER_LIBS_$*) $(VIEWS_SESSION) flow/top/views.tcl,$(PNR_VERSION) $(VIEWS_RESET_PINS))
$(VIEWS_DIR)/nazca_ppc_%.lib: $(VIEWS_WORK)/model_%.stamp $(VIEWS_MODEL_SDC) $(VIEWS_WORK)/databases.txt
	mkdir -p $(dir $@)
	SOURCE=$(TOP_FINAL_ODB) CORNER=$* CORNER_LIBS='$(CORNER_LIBS_$*) $(VIEWS_PARTITION_VIEWS)/ppc_partition_$*.lib' \
	  SPEF=$(call VIEWS_SPEF_TOP,$*) SDC=$(VIEWS_MODEL_SDC) RESULT=$@.new RESET_PINS='$(VIEWS_RESET_PINS)' \
	  $(call layout,flow/top/views.tcl,$(VIEWS_WORK)/model_$*.log)
	mv $@.new $@

# CONSTRAINTS
# The committed constraints count the port budgets from each clock's mean arrival, through
# the sign-off's helper. The hand-off copies carry the arrivals measured here instead, at
# every corner, each mode from its own full constraints.
define views_arrival
$(VIEWS_WORK)/arrival_$1_$2.stamp: FORCE
	$$(call views_stamp,$$@,$$(CORNER_LIBS_$2) $$(VIEWS_SESSION) flow/top/views_latency.tcl,$$(PNR_VERSION))
$(VIEWS_WORK)/arrival_$1_$2.tsv: $(VIEWS_WORK)/arrival_$1_$2.stamp $(VIEWS_WORK)/databases.txt
	SOURCE=$$(TOP_FINAL_ODB) MODE=$1 CORNER=$2 CORNER_LIBS='$$(CORNER_LIBS_$2) $$(VIEWS_PARTITION_VIEWS)/ppc_partition_$2.lib' \
	  SPEF=$$(call VIEWS_SPEF_TOP,$2) SDC=constraints/nazca_ppc_$1.sdc RESULT=$$@.new \
	  $$(call layout,flow/top/views_latency.tcl,$(VIEWS_WORK)/arrival_$1_$2.log)
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_arrival,$(mode),$(corner)))))

$(VIEWS_WORK)/sdc.stamp: FORCE
	$(call views_stamp,$@,scripts/views_sdc.py)

define views_constraints
$(VIEWS_DIR)/nazca_ppc_$1.sdc: $(VIEWS_WORK)/sources.txt $(VIEWS_WORK)/sdc.stamp \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrival_$1_$(corner).tsv)
	mkdir -p $$(dir $$@)
	$$(PYTHON) scripts/views_sdc.py --source constraints/nazca_ppc_$1.sdc --mode $1 --output $$@.new \
	  --arrivals $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_WORK)/arrival_$1_$(corner).tsv)
	mv $$@.new $$@
endef
$(foreach mode,$(VIEWS_MODES),$(eval $(call views_constraints,$(mode))))

# MANIFEST
# Written on every run, with the commit and the state of the tree at that time.
VIEWS_REPOSITORY ?= .

$(VIEWS_DIR)/manifest.txt: $(VIEWS) FORCE
	GIT_OPTIONAL_LOCKS=0 $(PYTHON) scripts/views_manifest.py write --sources $(VIEWS_WORK)/sources.txt \
	  --repository $(VIEWS_REPOSITORY) --output $@ $(VIEWS)
	@cat $@

# READ-BACK
# Every view in build/views read once, as it lies there, on every call: no view is made
# again first. In the open timer: the netlist with the parasitics of each corner and the
# functional constraints, the netlist with the shift constraints, and each corner's
# Liberty in a wrapper under the functional constraints. The model's port slacks must lie
# within VIEWS_SLACK_TOLERANCE ns of the sign-off's at the slow and fast corners. Then the
# LEF against the GDS, each LEF pin against its port buffer in the netlist, the netlist
# with supplies against the netlist, and the files against the manifest. Every step runs;
# the target fails at the end if any of them failed.
VIEWS_READBACK := $(VIEWS_WORK)/readback
VIEWS_SLACK_TOLERANCE := 0.025
STA := sta

# Every signal pin has one buffer beside it, and a clock pin its tree's root buffer. The
# stub is the wire from the pin to that buffer's pin, at most 40 um by the specification,
# taken here at the pin layer's minimum width. Every signal input of the slow Liberty
# view must stay within the specification's 10 fF.
VIEWS_PIN_BUFFER := sg13g2_buf_4
VIEWS_CLOCK_PIN_BUFFER := sg13g2_buf_16
VIEWS_CLOCK_PINS := core_clk reg_clk
VIEWS_PIN_STUB_UM := 40
VIEWS_INPUT_CAP_LIMIT := 0.010

# $(call views_timer,ENVIRONMENT,LOG): one session of the open timer on the views
define views_timer
	mkdir -p $(dir $2)
	$1 $(STA) -no_init -exit scripts/views_readback.tcl > $2 2>&1 || { tail -20 $2; exit 1; }
	@grep '^readback:' $2
endef

$(VIEWS_READBACK)/netlist_%.log: FORCE
	$(call views_timer,CORNER=$* LIBERTY='$(CORNER_LIBS_$*)' NETLIST=$(VIEWS_DIR)/nazca_ppc.v TOP=nazca_ppc \
	  PARTITION=ppc_partition SPEF=$(VIEWS_DIR)/nazca_ppc_$*.spef PARTITION_SPEF=$(VIEWS_DIR)/ppc_partition_$*.spef \
	  SDC=$(VIEWS_DIR)/nazca_ppc_func.sdc RESULT=$(VIEWS_READBACK)/flat_$*.tsv,$@)

$(VIEWS_READBACK)/shift.log: FORCE
	$(call views_timer,CORNER=slow LIBERTY='$(CORNER_LIBS_slow)' NETLIST=$(VIEWS_DIR)/nazca_ppc.v TOP=nazca_ppc \
	  SDC=$(VIEWS_DIR)/nazca_ppc_shift.sdc,$@)

$(VIEWS_READBACK)/model_%.log: FORCE
	mkdir -p $(dir $@)
	$(PYTHON) scripts/views_readback.py wrapper --netlist $(VIEWS_DIR)/nazca_ppc.v --top nazca_ppc \
	  --output $(VIEWS_READBACK)/wrapper_$*.v
	$(call views_timer,CORNER=$* MODEL=1 LIBERTY='$(firstword $(CORNER_LIBS_$*)) $(VIEWS_DIR)/nazca_ppc_$*.lib' \
	  NETLIST=$(VIEWS_READBACK)/wrapper_$*.v TOP=views_wrapper SDC=$(VIEWS_DIR)/nazca_ppc_func.sdc \
	  RESULT=$(VIEWS_READBACK)/ports_$*.tsv,$@)

VIEWS_SESSIONS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_READBACK)/netlist_$(corner).log \
  $(VIEWS_READBACK)/model_$(corner).log) $(VIEWS_READBACK)/shift.log

views-check:
	@test -s $(VIEWS_DIR)/manifest.txt || { echo "views-check: no $(VIEWS_DIR)/manifest.txt; run make views"; exit 1; }
	rm -rf $(VIEWS_READBACK)
	status=0; \
	$(PYTHON) scripts/views_manifest.py check $(VIEWS_DIR)/manifest.txt || status=1; \
	$(MAKE) --no-print-directory -k $(VIEWS_SESSIONS) || status=1; \
	$(PYTHON) scripts/views_readback.py slacks --tolerance $(VIEWS_SLACK_TOLERANCE) --judged slow fast \
	  --unbudgeted $(VIEWS_RESET_PINS) $(foreach corner,$(VIEWS_CORNERS),--corner $(corner) \
	    $(VIEWS_READBACK)/ports_$(corner).tsv $(VIEWS_READBACK)/flat_$(corner).tsv \
	    $(call VIEWS_PORT_SLACKS,$(corner))) > $(VIEWS_READBACK)/slacks.txt || status=1; \
	cat $(VIEWS_READBACK)/slacks.txt; \
	$(PYTHON) scripts/views_readback.py layout --lef $(VIEWS_DIR)/nazca_ppc.lef --gds $(VIEWS_DIR)/nazca_ppc.gds \
	  --macro nazca_ppc --layer-map $(PLATFORM_DIR)/sg13g2.map --netlist $(VIEWS_DIR)/nazca_ppc.v \
	  --block ppc_partition || status=1; \
	$(PYTHON) scripts/views_pins.py --lef $(VIEWS_DIR)/nazca_ppc.lef --netlist $(VIEWS_DIR)/nazca_ppc.v \
	  --top nazca_ppc --tech-lef $(TECH_LEF) --cell-lefs $(CELL_LEF) $(SRAM_LEF) $(VIEWS_PARTITION_LEF) \
	  --buffer $(VIEWS_PIN_BUFFER) --clock-buffer $(VIEWS_CLOCK_PIN_BUFFER) --clocks $(VIEWS_CLOCK_PINS) \
	  --stub-um $(VIEWS_PIN_STUB_UM) --liberty $(VIEWS_DIR)/nazca_ppc_slow.lib \
	  --input-cap-limit $(VIEWS_INPUT_CAP_LIMIT) || status=1; \
	$(PYTHON) scripts/views_netlist.py supplies --netlist $(VIEWS_DIR)/nazca_ppc_pg.v \
	  --reference $(VIEWS_DIR)/nazca_ppc.v --lefs $(CELL_LEF) $(SRAM_LEF) $(VIEWS_PARTITION_LEF) \
	  --left-out 'sg13g2_fill_\d+' || status=1; \
	if [ $$status = 0 ]; then echo "VIEWS READBACK PASS"; else echo "VIEWS READBACK FAIL"; fi; \
	exit $$status
