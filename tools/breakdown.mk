# UNIT BREAKDOWN OF THE TOP
# The top is synthesized again with every module kept, and the cells, flops and area of
# the netlist are summed by top-level instance. BREAKDOWN_BEFORE names a commit whose top
# RTL is broken down the same way beside the working tree's; set it empty to skip it.
BREAKDOWN_DIR := $(BUILD)/breakdown
BREAKDOWN_SCRIPT := tools/breakdown.tcl
BREAKDOWN_BEFORE ?= 328091e
BREAKDOWN_BEFORE_DIR := $(BREAKDOWN_DIR)/$(BREAKDOWN_BEFORE)
BREAKDOWN_CURRENT_SOURCE = the top RTL of the working tree at $(shell git rev-parse --short HEAD)
BREAKDOWN_BEFORE_SOURCE = the top RTL of $(BREAKDOWN_BEFORE)

.PHONY: top-breakdown top-breakdown-current top-breakdown-before

top-breakdown: top-breakdown-current $(if $(BREAKDOWN_BEFORE),top-breakdown-before)
ifneq ($(BREAKDOWN_BEFORE),)
	python3 scripts/unit_breakdown.py --netlist $(BREAKDOWN_DIR)/current/nazca_ppc.v --liberty $(CELL_LIB_SLOW) \
	  --top nazca_ppc --source '$(BREAKDOWN_CURRENT_SOURCE)' \
	  --before $(BREAKDOWN_BEFORE_DIR)/nazca_ppc.v --before-source '$(BREAKDOWN_BEFORE_SOURCE)' > $(BREAKDOWN_DIR)/compare.rst
	@cat $(BREAKDOWN_DIR)/compare.rst
endif

# $(call breakdown,OUT_DIR,RTL,SOURCE): kept-hierarchy synthesis of the top and its table
define breakdown
	mkdir -p $1
	SYNTH_TOP=nazca_ppc SYNTH_OUT='$1' SYNTH_RTL='$2' SYNTH_SDC='$(TOP_SDC)' SYNTH_BLACKBOXES=ppc_partition \
	SYNTH_SDC_DIR='$(SIGNOFF_DIR)' SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_LEFS='$(SYNTH_LEFS)' \
	SYNTH_DONT_USE='$(DONT_USE_SYNTH)' SYNTH_THREADS='$(THREADS)' SYNTH_PARAMETERS='$(PARAMETERS)' \
	$(SYNTH) --run-record $1/run.json $(BREAKDOWN_SCRIPT) > $1/synth.log 2>&1 || { tail -30 $1/synth.log; exit 1; }
	python3 scripts/unit_breakdown.py --netlist $1/nazca_ppc.v --liberty $(CELL_LIB_SLOW) \
	  --top nazca_ppc --source '$3' > $1/breakdown.rst
	@cat $1/breakdown.rst
endef

top-breakdown-current:
	rm -rf $(BREAKDOWN_DIR)/current
	$(call breakdown,$(BREAKDOWN_DIR)/current,$(TOP_RTL),$(BREAKDOWN_CURRENT_SOURCE))

# The commit's top files are read from git, so the working tree is not touched.
BREAKDOWN_BEFORE_RTL = $(filter-out rtl/ppc_part_%,$(filter %.v %.sv,$(shell git ls-tree --name-only $(BREAKDOWN_BEFORE) rtl/)))

top-breakdown-before:
	@test -n "$(BREAKDOWN_BEFORE_RTL)" || { echo "no top RTL at commit '$(BREAKDOWN_BEFORE)'"; exit 1; }
	rm -rf $(BREAKDOWN_BEFORE_DIR)
	mkdir -p $(BREAKDOWN_BEFORE_DIR)/rtl
	for file in $(BREAKDOWN_BEFORE_RTL); do git show $(BREAKDOWN_BEFORE):$$file > $(BREAKDOWN_BEFORE_DIR)/$$file || exit 1; done
	$(call breakdown,$(BREAKDOWN_BEFORE_DIR),$(addprefix $(BREAKDOWN_BEFORE_DIR)/,$(BREAKDOWN_BEFORE_RTL)),$(BREAKDOWN_BEFORE_SOURCE))
