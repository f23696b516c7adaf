# CORE RESET SWEEP OF THE REGISTER-PORT FRONT END
# The front end is synthesized alone and simulated with its cells' slow-corner delays
# around the core side in RTL. The fall of core_rst_n is swept in 10 ps steps from before
# the edge that takes an access to past its acknowledge, for a write and for a read, and
# every trial must end in one of the two outcomes that the interface allows. The sweep
# runs in slices side by side. FRONTEND_RTL names the front end under test, so the same
# rule runs on release 1.4's front end, where it must fail.
FRONTEND_DIR := $(BUILD)/frontend
FRONTEND_RTL ?= rtl/ppc_top_bridge_reg.v
FRONTEND_NAME ?= current
FRONTEND_WORK = $(FRONTEND_DIR)/$(FRONTEND_NAME)
FRONTEND_FROM_NS := 950.0
FRONTEND_TO_NS := 1090.0
FRONTEND_STEP_PS := 10
FRONTEND_SLICES := 0 1 2 3 4 5 6 7
FRONTEND_SLICE_TRIALS := 1763
FRONTEND_MODES := write read
FRONTEND_CORE_RTL := tests/frontend/frontend_harness.v rtl/ppc_top_bridge_core.v rtl/ppc_sync.v rtl/ppc_reset_sync.v

.PHONY: frontend-sweep frontend-sweep-old
frontend-sweep:
	$(MAKE) --no-print-directory -j $(THREADS) frontend-sweep-run FRONTEND_RTL=$(FRONTEND_RTL) FRONTEND_NAME=$(FRONTEND_NAME)
	python3 scripts/frontend_sweep_summary.py --step-ps $(FRONTEND_STEP_PS) --from-ns $(FRONTEND_FROM_NS) \
	  --to-ns $(FRONTEND_TO_NS) $(foreach mode,$(FRONTEND_MODES),--mode $(mode)) \
	  $(FRONTEND_WORK)/sweep_*.log > $(FRONTEND_WORK)/summary.txt || { cat $(FRONTEND_WORK)/summary.txt; exit 1; }
	@cat $(FRONTEND_WORK)/summary.txt

# Release 1.4's front end, made from the current one by a reverse patch. The rule passes
# here only when the sweep fails.
frontend-sweep-old:
	rm -rf $(FRONTEND_DIR)/release_1_4 && mkdir -p $(FRONTEND_DIR)/release_1_4/rtl
	cp rtl/ppc_top_bridge_reg.v $(FRONTEND_DIR)/release_1_4/rtl/
	patch -s $(FRONTEND_DIR)/release_1_4/rtl/ppc_top_bridge_reg.v tests/frontend/release_1_4_front_end.patch
	! $(MAKE) --no-print-directory frontend-sweep FRONTEND_RTL=$(FRONTEND_DIR)/release_1_4/rtl/ppc_top_bridge_reg.v \
	  FRONTEND_NAME=release_1_4 > $(FRONTEND_DIR)/release_1_4.log 2>&1
	grep -q "^FRONT END SWEEP FAIL" $(FRONTEND_WORK:$(FRONTEND_NAME)=release_1_4)/summary.txt
	@grep "^window\|^FRONT END SWEEP" $(FRONTEND_DIR)/release_1_4/summary.txt

FRONTEND_LOGS = $(foreach mode,$(FRONTEND_MODES),$(foreach slice,$(FRONTEND_SLICES),$(FRONTEND_WORK)/sweep_$(mode)_$(slice).log))
.PHONY: frontend-sweep-run
frontend-sweep-run: $(FRONTEND_LOGS)

$(FRONTEND_WORK)/synth/ppc_top_bridge_reg.v: PARAMETERS :=
$(FRONTEND_WORK)/synth/ppc_top_bridge_reg.v: $(FRONTEND_RTL) rtl/ppc_sync.v rtl/ppc_reset_sync.v tests/frontend/frontend.sdc
	rm -rf $(dir $@)
	$(call synthesize,ppc_top_bridge_reg,$(dir $@),$(FRONTEND_RTL) rtl/ppc_sync.v rtl/ppc_reset_sync.v,$(abspath tests/frontend/frontend.sdc),)

$(FRONTEND_WORK)/ppc_top_bridge_reg.sdf: $(FRONTEND_WORK)/synth/ppc_top_bridge_reg.v scripts/frontend_sdf.tcl
	LIBERTY=$(CELL_LIB_SLOW) NETLIST=$< TOP=ppc_top_bridge_reg SDC=tests/frontend/frontend.sdc RESULT=$@ \
	  $(OPENROAD) scripts/frontend_sdf.tcl > $(FRONTEND_WORK)/sdf.log 2>&1 || { tail -20 $(FRONTEND_WORK)/sdf.log; exit 1; }

$(FRONTEND_WORK)/sweep_%.log: $(FRONTEND_WORK)/ppc_top_bridge_reg.sdf tests/frontend/frontend_sweep_tb.sv $(FRONTEND_CORE_RTL)
	$(call timed_sim,frontend_sweep_tb,tests/frontend/frontend_sweep_tb.sv $(FRONTEND_CORE_RTL) \
	  $(FRONTEND_WORK)/synth/ppc_top_bridge_reg.v,+sdf=$< +mode=$(word 1,$(subst _, ,$*)) \
	  +from_ns=$(FRONTEND_FROM_NS) +to_ns=$(FRONTEND_TO_NS) +step_ps=$(FRONTEND_STEP_PS) \
	  +first=$$(( $(word 2,$(subst _, ,$*)) * $(FRONTEND_SLICE_TRIALS) )) +count=$(FRONTEND_SLICE_TRIALS),$@.new)
	grep -q "^SWEEP DONE" $@.new || { tail -20 $@.new; exit 1; }
	mv $@.new $@
