# CORE RESET DURING A BANK DRAIN, AND FROM A RANDOM START STATE
# tests/reset_drain/reset_drain_tb.sv on the RTL of the design (the patched copy that the
# top's sign-off holds). The sweep resets the core in each of 64 core cycles from a
# flush request on, through the start of the drain and its first turns of the slot
# wheel; after each reset the drain and call ports must stay idle. The random-start runs
# begin from random register and memory values, one run a seed, and check the power-up
# reset the same way and a whole drain after it. RESET_DRAIN_RTL names the sources under
# test, so reset-drain-fault runs the same rules on a copy with a planted fault, where
# the sweep and the random starts must each fail.
RESET_DRAIN_DIR := $(BUILD)/reset_drain
RESET_DRAIN_RTL ?= $(addprefix $(ECO_SRC)/,$(RTL))
RESET_DRAIN_NAME ?= current
RESET_DRAIN_WORK = $(RESET_DRAIN_DIR)/$(RESET_DRAIN_NAME)
RESET_DRAIN_TB := tests/reset_drain/reset_drain_tb.sv
RESET_DRAIN_FIRST := 0
RESET_DRAIN_COUNT := 64
RESET_DRAIN_SEEDS := 1 2 3 4 5 6 7 8
RESET_DRAIN_FAULT := drain_valid_no_reset

.PHONY: reset-drain reset-drain-sweep reset-drain-start reset-drain-fault
reset-drain: reset-drain-sweep reset-drain-start

reset-drain-sweep: $(ECO_PATCHED)
	$(call sim_until,reset_drain_tb,$(RESET_DRAIN_TB) $(RESET_DRAIN_RTL),+first=$(RESET_DRAIN_FIRST) \
	  +count=$(RESET_DRAIN_COUNT),$(RESET_DRAIN_WORK)/sweep.log,RESET DRAIN PASS)
	@grep "trials\|records drained\|^RESET DRAIN" $(RESET_DRAIN_WORK)/sweep.log

reset-drain-start: $(foreach seed,$(RESET_DRAIN_SEEDS),$(RESET_DRAIN_WORK)/start_$(seed).log)
	@for seed in $(RESET_DRAIN_SEEDS); do \
	  echo "seed $$seed: $$(grep '^RESET DRAIN' $(RESET_DRAIN_WORK)/start_$$seed.log)"; done

$(RESET_DRAIN_WORK)/start_%.log: $(ECO_PATCHED) FORCE
	$(call sim_random_start,reset_drain_tb,$(RESET_DRAIN_TB) $(RESET_DRAIN_RTL),nazca_ppc,$*,+random_start,$@,RESET DRAIN PASS)

# The RTL with the fault of tests/reset_drain/drain_valid_no_reset.patch. The rule passes
# only when the sweep fails and at least one random start fails, each on its own checks,
# and when a sweep of the first eight offsets alone, all before the drain reaches the
# partitions' pins, fails on the sound RTL for never meeting a record on a pin.
reset-drain-fault: $(ECO_PATCHED)
	! $(MAKE) --no-print-directory reset-drain-sweep RESET_DRAIN_NAME=short_sweep RESET_DRAIN_COUNT=8 \
	  > $(RESET_DRAIN_DIR)/short_sweep.out 2>&1
	grep -q "no trial reset the core while a partition held a record on its drain pin" \
	  $(RESET_DRAIN_DIR)/short_sweep/sweep.log
	rm -rf $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT) && mkdir -p $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/rtl
	cp $(RESET_DRAIN_RTL) $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/rtl/
	patch -s --fuzz=0 $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/rtl/ppc_part_drain_tx.v \
	  tests/reset_drain/$(RESET_DRAIN_FAULT).patch
	! $(MAKE) --no-print-directory reset-drain-sweep RESET_DRAIN_NAME=$(RESET_DRAIN_FAULT)/run \
	  RESET_DRAIN_RTL="$(addprefix $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/rtl/,$(notdir $(RESET_DRAIN_RTL)))" \
	  > $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/sweep.out 2>&1
	grep -q "drain_valid 1 after a core reset with nothing flushed since" \
	  $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/run/sweep.log
	! $(MAKE) --no-print-directory -k reset-drain-start RESET_DRAIN_NAME=$(RESET_DRAIN_FAULT)/run \
	  RESET_DRAIN_RTL="$(addprefix $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/rtl/,$(notdir $(RESET_DRAIN_RTL)))" \
	  > $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/start.out 2>&1
	grep -l "^RESET DRAIN FAIL" $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/run/start_*.log \
	  > $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/start_failed.txt
	@echo "offsets 0 to 7 alone: no record on a partition's drain pin; planted fault, sweep:" \
	  "$$(grep -c '^ERROR [0-9]' $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/run/sweep.log) errors;" \
	  "random starts failing: $$(wc -l < $(RESET_DRAIN_DIR)/$(RESET_DRAIN_FAULT)/start_failed.txt) of $(words $(RESET_DRAIN_SEEDS))"
