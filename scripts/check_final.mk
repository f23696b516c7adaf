# FINAL CHECKS
# Utilization, decap, spare groups, channels and pin sides on the routed and filled DEF
# of each level, and the top's wires kept out of the partitions but at the pins. The rule judges the final DEFs as they stand and starts no layout stage,
# so run it after top-final. Both levels run, and the target fails at the end if either
# failed; a level passes only on its own summary line with no faults.
FINAL_PARTITION_DEF ?= $(ECO_PARTITION_DEF)
FINAL_TOP_DEF ?= $(TOP_FINAL_DEF)
FINAL_PARTITION_LEF ?= $(ECO_PARTITION_LEF)
FINAL_CHECK_DIR ?= $(BUILD)/final_checks
FINAL_CHECK_TIMEOUT ?= 600
# A top wire may enter a partition only at a pin: the pin's 0.80 um, the wire's half
# width and a via pad's overhang.
FINAL_TOP_WIRE_DEPTH ?= 1.0

# $(call final_check,LEVEL,DEF): one level's check, logged in FINAL_CHECK_DIR
final_check = LEVEL=$1 DEF=$2 PARTITION_LEF=$(FINAL_PARTITION_LEF) \
  timeout $(FINAL_CHECK_TIMEOUT) $(OPENROAD) scripts/check_final.tcl > $(FINAL_CHECK_DIR)/$1.log 2>&1

.PHONY: check-final

check-final: scripts/check_final.tcl scripts/checks_common.tcl
	mkdir -p $(FINAL_CHECK_DIR)
	@status=0; \
	$(call final_check,partition,$(FINAL_PARTITION_DEF)) || status=1; \
	$(call final_check,top,$(FINAL_TOP_DEF)) || status=1; \
	python3 scripts/check_top_wires.py --def $(FINAL_TOP_DEF) --partition-lef $(FINAL_PARTITION_LEF) \
	  --tech-lef $(TECH_LEF) --depth $(FINAL_TOP_WIRE_DEPTH) > $(FINAL_CHECK_DIR)/top_wires.log 2>&1 || status=1; \
	cat $(FINAL_CHECK_DIR)/top_wires.log; \
	for level in partition top; do \
	  grep -E "^(PASS|FAIL|NOTE) |^check_final:|ERROR" $(FINAL_CHECK_DIR)/$$level.log; \
	  grep -qx "check_final: $$level 0 faults" $(FINAL_CHECK_DIR)/$$level.log || status=1; \
	done; \
	exit $$status
