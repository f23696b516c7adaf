# MERGED TOP CHECKS
# The kit's full DRC deck, extra rules included, and an LVS with the partitions' contents,
# both on the merged and filled top GDS. Each target copies the GDS into its own folder
# first and reads only that copy, so the digest it prints is that of the layout it checked.
MERGED_GDS ?= $(BUILD)/eco/top/final/nazca_ppc.gds
MERGED_TOP_NETLIST ?= $(BUILD)/top/final/nazca_ppc.v
MERGED_PARTITION_NETLIST ?= $(BUILD)/eco/partition/final/ppc_partition.v
MERGED_OUT ?= $(BUILD)/merged_checks
MERGED_THREADS ?= $(THREADS)
MERGED_CPUS ?=
MERGED_DRC_TIMEOUT ?= 4h
MERGED_LVS_TIMEOUT ?= 3h
MERGED_KIT := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech
MERGED_SRAM ?= RM_IHPSG13_1P_256x64_c2_bm_bist

# MERGED_CPUS (a taskset list such as 11-14) keeps the runs off cores that others use.
merged_run = $(if $(MERGED_CPUS),taskset -c $(MERGED_CPUS)) /usr/bin/time -v -o $1 timeout --kill-after=60 $2

.PHONY: merged-drc merged-lvs

# DRC
MERGED_DRC_DIR := $(MERGED_OUT)/drc

merged-drc: scripts/merged_drc_summary.py
	@test -s $(MERGED_GDS) || { echo "MERGED DRC FAIL: no GDS at $(MERGED_GDS)"; exit 1; }
	rm -rf $(MERGED_DRC_DIR)
	mkdir -p $(MERGED_DRC_DIR)
	cp $(MERGED_GDS) $(MERGED_DRC_DIR)/nazca_ppc.gds
	@echo "merged-drc reads $(MERGED_GDS)"
	@cd $(MERGED_DRC_DIR) && sha256sum nazca_ppc.gds | tee gds.sha256
	@status=0; \
	$(call merged_run,$(MERGED_DRC_DIR)/time.log,$(MERGED_DRC_TIMEOUT)) \
	  python3 $(MERGED_KIT)/drc/run_drc.py --path=$(abspath $(MERGED_DRC_DIR))/nazca_ppc.gds \
	  --topcell=nazca_ppc --run_dir=$(abspath $(MERGED_DRC_DIR))/run --run_mode=deep \
	  --mp=$(MERGED_THREADS) --density_thr=$(MERGED_THREADS) \
	  > $(MERGED_DRC_DIR)/run_drc.log 2>&1 || status=$$?; \
	echo $$status > $(MERGED_DRC_DIR)/run_drc.status; \
	grep -E "Elapsed|Maximum resident" $(MERGED_DRC_DIR)/time.log; \
	python3 scripts/merged_drc_summary.py --run-dir $(MERGED_DRC_DIR)/run --deck $(MERGED_KIT)/drc \
	  --log $(MERGED_DRC_DIR)/run_drc.log --status $$status --gds $(MERGED_DRC_DIR)/nazca_ppc.gds \
	  --topcell nazca_ppc --sram $(MERGED_SRAM) --summary $(MERGED_DRC_DIR)/summary.txt

# LVS
# The SRAM is a black box on both sides, as in the partition's sign-off: in a copy of the
# GDS it keeps only its LEF pin shapes and labels, and the netlist gives it its pins alone.
# The deck's usual simplification would purge such an empty subcircuit together with its
# pins, so it runs with top-level pins and device combining alone.
MERGED_LVS_DIR := $(MERGED_OUT)/lvs
MERGED_CELL_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
MERGED_SRAM_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/$(MERGED_SRAM).cdl
MERGED_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(MERGED_SRAM).lef

merged-lvs: scripts/merged_lvs_layout.py scripts/merged_lvs_netlist.py scripts/merged_lvs_summary.py
	@for file in $(MERGED_GDS) $(MERGED_TOP_NETLIST) $(MERGED_PARTITION_NETLIST); do \
	  test -s $$file || { echo "MERGED LVS FAIL: no $$file"; exit 1; }; done
	rm -rf $(MERGED_LVS_DIR)
	mkdir -p $(MERGED_LVS_DIR)
	cp $(MERGED_GDS) $(MERGED_LVS_DIR)/nazca_ppc.gds
	@echo "merged-lvs reads $(MERGED_GDS)"
	@cd $(MERGED_LVS_DIR) && sha256sum nazca_ppc.gds | tee gds.sha256
	python3 scripts/merged_lvs_layout.py --input $(MERGED_LVS_DIR)/nazca_ppc.gds --topcell nazca_ppc \
	  --box $(MERGED_SRAM) $(MERGED_SRAM_LEF) --output $(MERGED_LVS_DIR)/nazca_ppc_boxed.gds
	python3 scripts/merged_lvs_netlist.py --top nazca_ppc --netlists $(MERGED_TOP_NETLIST) $(MERGED_PARTITION_NETLIST) \
	  --cell-cdl $(MERGED_CELL_CDL) --black-box-cdl $(MERGED_SRAM_CDL) --output $(MERGED_LVS_DIR)/nazca_ppc.cdl
	@status=0; \
	$(call merged_run,$(MERGED_LVS_DIR)/time.log,$(MERGED_LVS_TIMEOUT)) \
	  python3 $(MERGED_KIT)/lvs/run_lvs.py --layout=$(abspath $(MERGED_LVS_DIR))/nazca_ppc_boxed.gds \
	  --netlist=$(abspath $(MERGED_LVS_DIR))/nazca_ppc.cdl --topcell=nazca_ppc --run_dir=$(abspath $(MERGED_LVS_DIR))/run \
	  --run_mode=deep --no_simplify --top_lvl_pins --combine_devices \
	  > $(MERGED_LVS_DIR)/run_lvs.log 2>&1 || status=$$?; \
	echo $$status > $(MERGED_LVS_DIR)/run_lvs.status; \
	grep -E "Elapsed|Maximum resident" $(MERGED_LVS_DIR)/time.log; \
	python3 scripts/merged_lvs_summary.py --lvsdb $(MERGED_LVS_DIR)/run/nazca_ppc_boxed.lvsdb \
	  --log $(MERGED_LVS_DIR)/run/nazca_ppc_boxed.log --status $$status --top nazca_ppc --black-box $(MERGED_SRAM) \
	  --summary $(MERGED_LVS_DIR)/summary.txt
