# PARTITION VIEW AGAINST ITS NETLIST
# Each corner's timing view of the partition is timed in a wrapper, and the routed netlist
# with the sign-off's parasitics of that corner, both under the partition's own constraints.
# Every input is timed at each transition and every output at each load, over the range
# that the top presents at its partition pins (slow: 0.09 to 1.0 ns and 6 to 188 fF;
# fast: 0.05 to 0.40 ns and 6 to 150 fF; clock pin 75 and 38 ps). A port whose view
# slack lies more than PARTITION_VIEW_TOLERANCE ns above the netlist's fails, as does one
# that only one side times. The parasitics are the partition sign-off's, so run it after
# that. Every session runs, and the target fails at the end if any of them failed.
PARTITION_VIEW_CHECK_DIR ?= $(ECO_CHECK_DIR)/view_check
PARTITION_VIEW_CHECK_VIEWS ?= $(ECO_VIEW_DIR)
PARTITION_VIEW_CHECK_NETLIST ?= $(ECO_PARTITION_FINAL_NETLIST)
PARTITION_VIEW_CHECK_SIGNOFF ?= $(SIGNOFF_PARTITION_OUT)
PARTITION_VIEW_CHECK_SPEF = $(PARTITION_VIEW_CHECK_SIGNOFF)/parasitics/$(SIGNOFF_CORNER_$1).spef
PARTITION_VIEW_CORNERS := slow fast
PARTITION_VIEW_TOLERANCE := 0.025
PARTITION_VIEW_TIMER ?= sta

PARTITION_VIEW_SLEWS_slow := 0.05 0.2 0.46 0.7 1.05
PARTITION_VIEW_SLEWS_fast := 0.03 0.1 0.25 0.42
PARTITION_VIEW_CLOCK_SLEWS_slow := 0.05 0.1
PARTITION_VIEW_CLOCK_SLEWS_fast := 0.03 0.06
PARTITION_VIEW_LOADS := 0.005 0.05 0.1 0.2

# $(call partition_view_session,SIDE,CORNER): slack table and log of one session
partition_view_session = SIDE=$1 CORNER=$2 LIBERTY='$(CORNER_LIBS_$2)' THREADS=$(THREADS) \
  VIEW=$(PARTITION_VIEW_CHECK_VIEWS)/ppc_partition_$2.lib WRAPPER=$(PARTITION_VIEW_CHECK_DIR)/wrapper.v \
  NETLIST=$(PARTITION_VIEW_CHECK_NETLIST) CELL=ppc_partition SPEF=$(call PARTITION_VIEW_CHECK_SPEF,$2) \
  SDC=$(PARTITION_SDC) CLOCK_PORT=core_clk CLOCK_SLEWS='$(PARTITION_VIEW_CLOCK_SLEWS_$2)' \
  SLEWS='$(PARTITION_VIEW_SLEWS_$2)' LOADS='$(PARTITION_VIEW_LOADS)' \
  RESULT=$(PARTITION_VIEW_CHECK_DIR)/$1_$2.tsv \
  $(PARTITION_VIEW_TIMER) -no_init -exit scripts/partition_view_check.tcl \
  > $(PARTITION_VIEW_CHECK_DIR)/$1_$2.log 2>&1 || { tail -5 $(PARTITION_VIEW_CHECK_DIR)/$1_$2.log; exit 1; }

.PHONY: partition-view-check

partition-view-check:
	rm -rf $(PARTITION_VIEW_CHECK_DIR)
	mkdir -p $(PARTITION_VIEW_CHECK_DIR)
	$(PYTHON) scripts/views_readback.py wrapper --netlist $(PARTITION_VIEW_CHECK_NETLIST) --top ppc_partition \
	  --output $(PARTITION_VIEW_CHECK_DIR)/wrapper.v
	@status=0; \
	$(foreach corner,$(PARTITION_VIEW_CORNERS),( $(call partition_view_session,view,$(corner)) ) || status=1; \
	  ( $(call partition_view_session,netlist,$(corner)) ) || status=1;) \
	$(PYTHON) scripts/partition_view_compare.py --tolerance $(PARTITION_VIEW_TOLERANCE) --unbudgeted core_rst_n \
	  $(foreach corner,$(PARTITION_VIEW_CORNERS),--corner $(corner) $(PARTITION_VIEW_CHECK_DIR)/view_$(corner).tsv \
	    $(PARTITION_VIEW_CHECK_DIR)/netlist_$(corner).tsv) > $(PARTITION_VIEW_CHECK_DIR)/compare.txt 2>&1 || status=1; \
	cat $(PARTITION_VIEW_CHECK_DIR)/compare.txt; \
	exit $$status
