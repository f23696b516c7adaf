# CORE RESET WITH SLOTS AND A DRAIN IN FLIGHT, AND FROM RANDOM START STATES
# tests/reset_drain/reset_drain_tb.sv on the RTL of the design (the patched copy that the
# top's sign-off holds). The sweep resets the core at each of 144 consecutive core cycles
# of a round (loads, clusters, calls, flush and drain); after each reset the call and
# drain ports must stay idle, and a whole round must then run with every call and record
# in place. The random-start runs begin from random register and memory values, one run
# a seed, and run a round after the power-up reset. RESET_DRAIN_RTL names the sources
# under test, so reset-drain-fault runs the same rules on copies with planted faults.
RESET_DRAIN_DIR := $(BUILD)/reset_drain
RESET_DRAIN_RTL ?= $(addprefix $(ECO_SRC)/,$(RTL))
RESET_DRAIN_NAME ?= current
RESET_DRAIN_WORK = $(RESET_DRAIN_DIR)/$(RESET_DRAIN_NAME)
RESET_DRAIN_TB := tests/reset_drain/reset_drain_tb.sv
RESET_DRAIN_FIRST := 0
RESET_DRAIN_COUNT := 144
RESET_DRAIN_SEEDS := 1 2 3 4 5 6 7 8

.PHONY: reset-drain reset-drain-sweep reset-drain-start reset-drain-fault reset-drain-short
reset-drain: reset-drain-sweep reset-drain-start

reset-drain-sweep: $(ECO_PATCHED)
	$(call sim_until,reset_drain_tb,$(RESET_DRAIN_TB) $(RESET_DRAIN_RTL),+first=$(RESET_DRAIN_FIRST) \
	  +count=$(RESET_DRAIN_COUNT),$(RESET_DRAIN_WORK)/sweep.log,RESET DRAIN PASS)
	@grep "trials\|^last round\|^RESET DRAIN" $(RESET_DRAIN_WORK)/sweep.log

reset-drain-start: $(foreach seed,$(RESET_DRAIN_SEEDS),$(RESET_DRAIN_WORK)/start_$(seed).log)
	@for seed in $(RESET_DRAIN_SEEDS); do \
	  echo "seed $$seed: $$(grep '^RESET DRAIN' $(RESET_DRAIN_WORK)/start_$$seed.log)"; done

$(RESET_DRAIN_WORK)/start_%.log: $(ECO_PATCHED) FORCE
	$(call sim_random_start,reset_drain_tb,$(RESET_DRAIN_TB) $(RESET_DRAIN_RTL),nazca_ppc,$*,+random_start,$@,RESET DRAIN PASS)

# PLANTED FAULTS
# Each patch of tests/reset_drain/ plants one fault in a copy of the RTL under test. The
# rule passes only when, for each fault, the sweep fails with the fault's own error and at
# least one random start fails, and when a sweep of the first eight offsets alone, all
# before the first call result reaches a partition's pin, fails on the sound RTL for
# meeting neither a call result nor a record on a pin.
RESET_DRAIN_FAULTS := drain_valid_no_reset call_valid_no_reset
RESET_DRAIN_SAYS_drain_valid_no_reset := drain_valid 1 with drain_data [0-9a-f]* where no drain may come
RESET_DRAIN_SAYS_call_valid_no_reset := round after the reset: call [0-9]* is for index

reset-drain-fault: reset-drain-short $(addprefix reset-drain-fault-,$(RESET_DRAIN_FAULTS))

reset-drain-short: $(ECO_PATCHED)
	! $(MAKE) --no-print-directory reset-drain-sweep RESET_DRAIN_NAME=short_sweep RESET_DRAIN_COUNT=8 \
	  > $(RESET_DRAIN_DIR)/short_sweep.out 2>&1
	grep -q "no trial reset the core while a partition held a call result on its pin" \
	  $(RESET_DRAIN_DIR)/short_sweep/sweep.log
	grep -q "no trial reset the core while a partition held a record on its drain pin" \
	  $(RESET_DRAIN_DIR)/short_sweep/sweep.log
	@echo "offsets 0 to 7 alone: no call result and no record on a partition's pin, as required"

reset-drain-fault-%: $(ECO_PATCHED)
	test -n "$(RESET_DRAIN_SAYS_$*)"
	rm -rf $(RESET_DRAIN_DIR)/$* && mkdir -p $(RESET_DRAIN_DIR)/$*/rtl
	cp $(RESET_DRAIN_RTL) $(RESET_DRAIN_DIR)/$*/rtl/
	patch -s --fuzz=0 -p1 -d $(RESET_DRAIN_DIR)/$* < tests/reset_drain/$*.patch
	! $(MAKE) --no-print-directory reset-drain-sweep RESET_DRAIN_NAME=$*/run \
	  RESET_DRAIN_RTL="$(addprefix $(RESET_DRAIN_DIR)/$*/rtl/,$(notdir $(RESET_DRAIN_RTL)))" \
	  > $(RESET_DRAIN_DIR)/$*/sweep.out 2>&1
	grep -q "$(RESET_DRAIN_SAYS_$*)" $(RESET_DRAIN_DIR)/$*/run/sweep.log
	! $(MAKE) --no-print-directory -k reset-drain-start RESET_DRAIN_NAME=$*/run \
	  RESET_DRAIN_RTL="$(addprefix $(RESET_DRAIN_DIR)/$*/rtl/,$(notdir $(RESET_DRAIN_RTL)))" \
	  > $(RESET_DRAIN_DIR)/$*/start.out 2>&1
	grep -l "^RESET DRAIN FAIL" $(RESET_DRAIN_DIR)/$*/run/start_*.log > $(RESET_DRAIN_DIR)/$*/start_failed.txt
	@echo "$*: sweep $$(grep -c '^ERROR [0-9]' $(RESET_DRAIN_DIR)/$*/run/sweep.log) errors in" \
	  "$$(grep '^ERROR [0-9]' $(RESET_DRAIN_DIR)/$*/run/sweep.log | sed 's/.*ns, offset \([0-9]*\).*/\1/' | sort -u | wc -l) trials;" \
	  "random starts failing: $$(wc -l < $(RESET_DRAIN_DIR)/$*/start_failed.txt) of $(words $(RESET_DRAIN_SEEDS))"
