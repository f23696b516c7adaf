# STORES AT ONE BELOW THEIR DERIVED SIZE
# Each top store is cut by one in a copy of the patched RTL. The derived RTL must pass
# the bench run that works that store hardest, and the cut copy must fail the same run
# with the error that shows the store was short.
$(if $(ECO_PATCHED),,$(error scripts/store_depths.mk needs the patched copy of eco/src.mk, so it is included after that file))
STORE_DIR := $(BUILD)/store_depths
STORE_BENCH := $(ECO_SRC)/tb/nazca_ppc_tb.sv
STORE_RTL := $(addprefix $(ECO_SRC)/,$(RTL))
STORE_VARIANTS := drain_depth call_credits call_depth sample_hold

# Drain receive FIFO, 3 records
STORE_FILE_drain_depth := ppc_top_drain.v
STORE_EDIT_drain_depth := s/^( *parameter DEPTH += )3,/\12,/
STORE_RUN_drain_depth := +case=workload +dma_delay=40 +dma_burst=30 +drain_stall=25 +seed=2
STORE_ERROR_drain_depth := u_drain.*push into a full FIFO of 2 entries

# Call credits, 5 a partition
STORE_FILE_call_credits := ppc_top_call.v
STORE_EDIT_call_credits := s/^( *parameter CREDITS += )5,/\14,/
STORE_RUN_call_credits := +case=workload +workload
STORE_ERROR_call_credits := cycles after its intake handshake at cycle

# Call receive FIFO, 5 results
STORE_FILE_call_depth := ppc_top_call.v
STORE_EDIT_call_depth := s/^( *parameter DEPTH += )5 /\14 /
STORE_RUN_call_depth := +case=workload +in_gap=20 +call_stall=75 +seed=3
STORE_ERROR_call_depth := u_call.*push into a full FIFO of 4 entries

# Sample hold in each link, 1 sample. The cut copy drops a sample a cycle after it lands.
STORE_FILE_sample_hold := ppc_top_link.v
STORE_EDIT_sample_hold := s/^( *end else )if \(est_taken\) (begin)$$/\1\2/
STORE_RUN_sample_hold := +case=estimator
STORE_ERROR_sample_hold := CSR_CHECK at script line [0-9]*: register 0a reads

.PHONY: store-depths store-depths-bench

# Every variant runs and prints its line, and the target fails if any of them did.
store-depths: $(ECO_PATCHED)
	@status=0; \
	for variant in $(STORE_VARIANTS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) store-depths-$$variant || status=1; \
	done; \
	exit $$status

# One bench run, with its files, arguments and log given by the caller.
store-depths-bench:
	$(call bench_run,$(STORE_FILES) $(STORE_BENCH),$(STORE_PLUSARGS),$(STORE_LOG))

store-depths-%: $(ECO_PATCHED)
	@test -n "$(STORE_FILE_$*)" || { echo "STORE DEPTHS FAIL $*: no such store"; exit 1; }
	@rm -rf $(STORE_DIR)/$*
	@mkdir -p $(STORE_DIR)/$*/rtl
	@cp $(STORE_RTL) $(STORE_DIR)/$*/rtl/
	@sed -i -E '$(STORE_EDIT_$*)' $(STORE_DIR)/$*/rtl/$(STORE_FILE_$*)
	@test "$$(diff $(ECO_SRC)/rtl/$(STORE_FILE_$*) $(STORE_DIR)/$*/rtl/$(STORE_FILE_$*) | grep -c '^>')" = 1 \
	  || { echo "STORE DEPTHS FAIL $*: the edit does not change exactly one line of $(STORE_FILE_$*)"; exit 1; }
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) store-depths-bench \
	  STORE_FILES='$(STORE_RTL)' STORE_PLUSARGS='$(STORE_RUN_$*)' STORE_LOG=$(STORE_DIR)/$*/derived.log > /dev/null 2>&1 \
	  || { echo "STORE DEPTHS FAIL $*: the derived RTL fails $(STORE_RUN_$*) ($(STORE_DIR)/$*/derived.log)"; exit 1; }
	@if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) store-depths-bench \
	  STORE_FILES='$(addprefix $(STORE_DIR)/$*/rtl/,$(notdir $(RTL)))' STORE_PLUSARGS='$(STORE_RUN_$*)' \
	  STORE_LOG=$(STORE_DIR)/$*/reduced.log > /dev/null 2>&1; then \
	  echo "STORE DEPTHS FAIL $*: one below, $(STORE_RUN_$*) still passes"; exit 1; fi
	@grep -q '$(STORE_ERROR_$*)' $(STORE_DIR)/$*/reduced.log \
	  || { echo "STORE DEPTHS FAIL $*: one below, $(STORE_RUN_$*) fails without the expected error"; exit 1; }
	@echo "STORE DEPTHS PASS $*: the derived RTL passes $(STORE_RUN_$*), and one below fails it" \
	  "($$(grep -c '$(STORE_ERROR_$*)' $(STORE_DIR)/$*/reduced.log) lines of '$(STORE_ERROR_$*)')"
