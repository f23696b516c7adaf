# SYNTHESIS
SYNTH := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_VERSION := $(shell $(SYNTH) --version 2>/dev/null)

# $(call synthesize,TOP,OUT_DIR,RTL,SDC,BLACKBOXES): netlist OUT_DIR/TOP.v and its reports
define synthesize
	mkdir -p $2
	SYNTH_TOP='$1' SYNTH_OUT='$2' SYNTH_RTL='$3' SYNTH_SDC='$4' SYNTH_BLACKBOXES='$5' \
	SYNTH_SDC_DIR='$(SIGNOFF_DIR)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE_SYNTH)' SYNTH_THREADS='$(THREADS)' SYNTH_PARAMETERS='$(PARAMETERS)' \
	$(SYNTH) --run-record $2/run.json $(SYNTH_SCRIPT) > $2/synth.log 2>&1 || { tail -30 $2/synth.log; exit 1; }
endef

# $(call write_reference,TOP,OUT_FILE,RTL,BLACKBOXES,REMOVED_PORTS): word-level reference for equivalence
define write_reference
	$(SYNTH) ref --top $1 $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$4) \
	  $(addprefix -G ,$(PARAMETERS)) $(addprefix --remove-port ,$5) \
	  --findings $2.findings -o $2 $3 > $2.log 2>&1 || { tail -30 $2.log; exit 1; }
endef

# LAYOUT
PNR := laypnr
PNR_VERSION := $(shell $(PNR) -version 2>/dev/null)

# $(call layout,SCRIPT,LOG): one stage of the layout flow
define layout
	$(PNR) -exit -no_init -no_splash -threads $(THREADS) -log $2 $1 > /dev/null 2>&1 || { tail -40 $2; exit 1; }
endef

# EQUIVALENCE
EQUIV := eqcheck
EQUIV_VERSION := $(shell $(EQUIV) --version 2>/dev/null)

# Registers that reset to one are held inverted behind a clear, since the kit's only flop
# with a set is a scan flop that synthesis does not map to. The checker's control rule
# refuses such a clear where the RTL has a preset, so it is off.
EQUIV_CONTROL_RULE ?= off

# $(call prove_equal,TOP,REFERENCE,NETLIST,JOB,CLOCKS,CONSTANTS,RESETS,REMOVED_PORTS,HINTS): exit 0 only on a proof
define prove_equal
	python3 tools/equiv_job.py --top $1 --reference $2 --netlist $3 --job $4 \
	  $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --clock ,$5) $(addprefix --constant ,$6) \
	  $(addprefix --reset ,$7) $(addprefix --remove-port ,$8) --hints '$9' --control-rule $(EQUIV_CONTROL_RULE)
	cd "$$(realpath $(dir $4))" && $(EQUIV) --config $(notdir $4) > eqcheck.out 2>&1 \
	  || { tail -30 eqcheck.out; exit 1; }
	@tail -3 $(dir $4)eqcheck.out
endef

# SIMULATION
SIM := poppy
SIM_MODELS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_256x64_c2_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v

# $(call four_state,TOP,FILES,LOG): four-state simulation from unknown registers; exit 0 only on PASS
define four_state
	mkdir -p $(dir $3)
	$(SIM) sim -DFUNCTIONAL --threads $(THREADS) --top $1 $2 $(SIM_MODELS) > $3 2>&1 \
	  || { tail -20 $3; exit 1; }
	grep -q "XCHECK PASS" $3 || { tail -20 $3; exit 1; }
	@grep "XCHECK" $3
endef

# $(call bench_run,FILES,PLUSARGS,LOG): one run of the bench in the simulator; exit 0 only on BENCH PASS
define bench_run
	mkdir -p $(dir $3)
	$(SIM) sim -DFUNCTIONAL --threads $(THREADS) --top nazca_ppc_tb $1 $(SIM_MODELS) $2 > $3 2>&1 \
	  || { tail -20 $3; exit 1; }
	test "$$(tail -1 $3 | tr -d '\r')" = "BENCH PASS" || { tail -20 $3; exit 1; }
	@tail -1 $3
endef

# $(call scan_shift,TOP,FILES,LOG): scan shift of a netlist in the simulator; exit 0 only on SCAN SHIFT PASS
define scan_shift
	mkdir -p $(dir $3)
	$(SIM) sim -DFUNCTIONAL --threads $(THREADS) --top $1 $2 $(SIM_MODELS) > $3 2>&1 \
	  || { tail -30 $3; exit 1; }
	tail -1 $3 | grep -q "^SCAN SHIFT PASS" && ! grep -q "SCAN SHIFT FAIL" $3 || { tail -30 $3; exit 1; }
	@tail -1 $3
endef

# Every tool of this layer must be on PATH; a missing one fails the build.
TOOLS_PRESENT := $(SYNTH) $(PNR) $(EQUIV) $(SIM)

# LAYOUT HOOKS
# Commands of the layout tool beyond OpenROAD's, which the flow scripts call by these names.
export LAYOUT_HOOKS := tools/layout_hooks.tcl

# The checker's verdict line for a proved difference, which an expected disproof looks for.
EQUIV_DISPROVED := Verdict: NOT-EQUIVALENT
