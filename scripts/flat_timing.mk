# FLAT TIMING
# Setup and hold of the whole block, with each partition from its routed netlist and
# parasitics instead of its timing view. Each mode and corner is a session of its own,
# since a second corner loaded beside the first mixes their clock latencies. The rule
# times the final files as they stand and starts no layout stage, so run it after both
# levels' sign-off. Every session runs, and the target fails at the end if any of them
# failed.
FLAT_TOP_NETLIST ?= $(TOP_FINAL_DIR)/nazca_ppc.v
FLAT_PARTITION_NETLIST ?= $(PARTITION_FINAL_NETLIST)
# The parasitics of each corner are those that each level's sign-off extracts.
FLAT_TOP_SPEF_slow ?= $(SIGNOFF_TOP_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef
FLAT_TOP_SPEF_fast ?= $(SIGNOFF_TOP_OUT)/parasitics/$(SIGNOFF_CORNER_fast).spef
FLAT_PARTITION_SPEF_slow ?= $(SIGNOFF_PARTITION_OUT)/parasitics/$(SIGNOFF_CORNER_slow).spef
FLAT_PARTITION_SPEF_fast ?= $(SIGNOFF_PARTITION_OUT)/parasitics/$(SIGNOFF_CORNER_fast).spef
FLAT_SDC_func ?= $(TOP_SDC)
FLAT_SDC_shift ?= $(TOP_SHIFT_SDC)
FLAT_REPORT_DIR ?= $(TOP_DIR)/reports
FLAT_SESSIONS := func_slow func_fast shift_slow shift_fast
FLAT_REPORTS := $(foreach session,$(FLAT_SESSIONS),$(FLAT_REPORT_DIR)/flat_$(session).rpt)

# $(call flat_session,MODE,CORNER): one session, report and log in FLAT_REPORT_DIR
flat_session = MODE=$1 CORNER=$2 SDC=$(FLAT_SDC_$1) LIBERTY='$(CORNER_LIBS_$2)' \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF_$2) \
  PARTITION_NETLIST=$(FLAT_PARTITION_NETLIST) PARTITION_SPEF=$(FLAT_PARTITION_SPEF_$2) \
  REPORT=$(FLAT_REPORT_DIR)/flat_$1_$2.rpt \
  $(call layout,scripts/flat_timing.tcl,$(FLAT_REPORT_DIR)/flat_$1_$2.log)

.PHONY: flat-timing flat-timing-final

FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_PARTITION_NETLIST) $(FLAT_SDC_func) $(FLAT_SDC_shift) \
  $(sort $(foreach corner,slow fast,$(FLAT_TOP_SPEF_$(corner)) $(FLAT_PARTITION_SPEF_$(corner))))

# Each session runs in a subshell, so that a failed one does not stop the others. Only
# four reports that each end in PASS pass the target.
flat-timing: scripts/flat_timing.tcl
	@for file in $(FLAT_INPUTS); do \
	  test -s $$file || { echo "FLAT TIMING FAIL: no $$file"; exit 1; }; done
	mkdir -p $(FLAT_REPORT_DIR)
	rm -f $(FLAT_REPORTS) $(FLAT_REPORT_DIR)/flat_timing.txt
	@status=0; \
	( $(call flat_session,func,slow) ) || status=1; \
	( $(call flat_session,func,fast) ) || status=1; \
	( $(call flat_session,shift,slow) ) || status=1; \
	( $(call flat_session,shift,fast) ) || status=1; \
	for report in $(FLAT_REPORTS); do \
	  test -s $$report || { echo "FLAT TIMING FAIL: no report $$report"; continue; }; \
	  grep -E "^(setup|hold|endpoints):|^FLAT TIMING" $$report; \
	done | tee $(FLAT_REPORT_DIR)/flat_timing.txt; \
	grep -c "^FLAT TIMING PASS" $(FLAT_REPORT_DIR)/flat_timing.txt | grep -qx 4 || status=1; \
	exit $$status

# The same sessions on the flow's own extraction of each level, which the planted faults
# damage: a copy of the build holds no sign-off parasitics.
flat-timing-final:
	$(MAKE) --no-print-directory flat-timing FLAT_REPORT_DIR=$(TOP_DIR)/reports/flat_final \
	  $(foreach corner,slow fast,FLAT_TOP_SPEF_$(corner)=$(TOP_FINAL_DIR)/nazca_ppc.spef \
	    FLAT_PARTITION_SPEF_$(corner)=$(PARTITION_FINAL_SPEF))
