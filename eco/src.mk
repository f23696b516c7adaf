# ECO SOURCES
# Release 1.1's sources stay as they are. The copy takes the patches of eco/, and its
# generator rewrites the cases that the patches change.
ECO_SRC := $(BUILD)/eco/src
ECO_PATCHES := eco/rtl.patch eco/bench.patch
ECO_CASE_NAMES := $(notdir $(patsubst %/,%,$(wildcard tests/cases/*/)))
ECO_CASES := smoke w5_smoke w6_smoke
ECO_COPY := $(RTL) tb/nazca_ppc_tb.sv model/ppc_model.py tests/test_model.py tests/cases/gen_cases.py \
  tests/cases/README.rst $(wildcard tests/cases/*/*.hex)
ECO_PATCHED := $(ECO_SRC)/patched

.PHONY: eco-src eco-model-test eco-bench-old eco-bench-old-run
eco-src: $(ECO_PATCHED)

$(BUILD)/eco/src.stamp: FORCE
	$(call stamp,$@,$(ECO_COPY) $(ECO_PATCHES) eco/src.mk,$(ECO_CASES))

# A patch must apply exactly, with no fuzz, or the copy is not built.
$(ECO_PATCHED): $(BUILD)/eco/src.stamp
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp --parents $(ECO_COPY) $(ECO_SRC)/
	for patch_file in $(ECO_PATCHES); do \
	  patch -d $(ECO_SRC) -p1 --batch --fuzz=0 --no-backup-if-mismatch < $$patch_file > $(ECO_SRC)/patch.log 2>&1 \
	    || { cat $(ECO_SRC)/patch.log; echo "ECO FAIL: $$patch_file does not apply to the sources of release 1.1"; exit 1; }; \
	done
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/tests/cases/gen_cases.py $(ECO_CASES)
	sha256sum $(ECO_PATCHES) > $@

# MODEL AND CASES OF THE COPY
eco-model-test: $(ECO_PATCHED)
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/tests/test_model.py
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/model/ppc_model.py \
	  $(addprefix $(ECO_SRC)/tests/cases/,$(filter-out w%_smoke,$(ECO_CASE_NAMES)))
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/model/ppc_model.py --width 5 $(ECO_SRC)/tests/cases/w5_smoke
	PYTHONDONTWRITEBYTECODE=1 python3 $(ECO_SRC)/model/ppc_model.py --width 6 $(ECO_SRC)/tests/cases/w6_smoke

# PATCHED BENCH ON THE 1.1 RTL
# The low intensity calls of the smoke case must fail here, each as a call entry with
# quality 0 expected. The target therefore ends in an error and prints the bench's errors.
ECO_OLD_LOG := $(BUILD)/eco/bench_old/smoke.log

eco-bench-old-run: $(ECO_PATCHED)
	$(call bench_run,$(RTL) $(ECO_SRC)/tb/nazca_ppc_tb.sv,+case=smoke +error_limit=1000,$(ECO_OLD_LOG))

eco-bench-old: $(ECO_PATCHED)
	$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) eco-bench-old-run > /dev/null 2>&1 \
	  || { grep "^ERROR\|^BENCH" $(ECO_OLD_LOG); exit 1; }
	@tail -1 $(ECO_OLD_LOG)
