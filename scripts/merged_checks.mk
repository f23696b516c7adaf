# MERGED TOP CHECKS
# The kit's full DRC deck, extra rules included, and an LVS with the partitions' contents,
# both on the merged and filled top GDS. Each target copies the GDS into its own folder
# first and reads only that copy, so the digest it prints is that of the layout it checked.
MERGED_GDS ?= $(BUILD)/top/final/nazca_ppc.gds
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
# The markers of the kit SRAM's own Metal1 pin, off the grid inside its cells, are counted
# apart in the summary, but the target still fails while they stand, since the PDK gives
# no waiver. The extra rules run in a single process and set the run time.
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
# Fill cells hold no devices and are left out of the netlist. The kit's deck runs with
# top-level pins and device combining but without its simplification, which would purge
# the empty black box together with its pins. The deck is started by KLayout itself rather
# than by the kit's runner, because scripts/merged_lvs_boxes.rb must be loaded ahead of it.
MERGED_LVS_DIR := $(MERGED_OUT)/lvs
MERGED_CELL_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/cdl/sg13g2_stdcell.cdl
MERGED_SRAM_CDL := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/cdl/$(MERGED_SRAM).cdl
MERGED_SRAM_LEF := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$(MERGED_SRAM).lef
MERGED_LVS_RUN = $(abspath $(MERGED_LVS_DIR))/run
MERGED_LVS_SWITCHES = -rd run_mode=deep -rd no_net_names=false -rd spice_comments=false -rd net_only=false \
  -rd top_lvl_pins=true -rd no_simplify=true -rd no_series_res=false -rd no_parallel_res=false \
  -rd combine_devices=true -rd purge=false -rd purge_nets=false -rd ignore_top_ports_mismatch=false \
  -rd topcell=nazca_ppc -rd input=$(abspath $(MERGED_LVS_DIR))/nazca_ppc_boxed.gds \
  -rd schematic=$(abspath $(MERGED_LVS_DIR))/nazca_ppc.cdl -rd report=$(MERGED_LVS_RUN)/nazca_ppc.lvsdb \
  -rd log=$(MERGED_LVS_RUN)/nazca_ppc.log -rd target_netlist=$(MERGED_LVS_RUN)/nazca_ppc_extracted.cir

merged-lvs: scripts/merged_lvs_layout.py scripts/merged_lvs_netlist.py scripts/merged_lvs_boxes.rb \
  scripts/merged_lvs_summary.py
	@for file in $(MERGED_GDS) $(MERGED_TOP_NETLIST) $(MERGED_PARTITION_NETLIST); do \
	  test -s $$file || { echo "MERGED LVS FAIL: no $$file"; exit 1; }; done
	rm -rf $(MERGED_LVS_DIR)
	mkdir -p $(MERGED_LVS_RUN)
	cp $(MERGED_GDS) $(MERGED_LVS_DIR)/nazca_ppc.gds
	@echo "merged-lvs reads $(MERGED_GDS)"
	@cd $(MERGED_LVS_DIR) && sha256sum nazca_ppc.gds | tee gds.sha256
	python3 scripts/merged_lvs_netlist.py --top nazca_ppc --netlists $(MERGED_TOP_NETLIST) $(MERGED_PARTITION_NETLIST) \
	  --cell-cdl $(MERGED_CELL_CDL) --black-box-cdl $(MERGED_SRAM_CDL) --leave-out 'sg13g2_fill_[0-9]+' \
	  --output $(MERGED_LVS_DIR)/nazca_ppc.cdl || { echo "MERGED LVS FAIL: no netlist"; exit 1; }
	python3 scripts/merged_lvs_layout.py --input $(MERGED_LVS_DIR)/nazca_ppc.gds --topcell nazca_ppc \
	  --box $(MERGED_SRAM) $(MERGED_SRAM_LEF) --netlist $(MERGED_LVS_DIR)/nazca_ppc.cdl \
	  --output $(MERGED_LVS_DIR)/nazca_ppc_boxed.gds || { echo "MERGED LVS FAIL: fill touches drawn shapes, or no layout"; exit 1; }
	@status=0; \
	$(call merged_run,$(MERGED_LVS_DIR)/time.log,$(MERGED_LVS_TIMEOUT)) \
	  klayout -b -rd black_boxes=$(MERGED_SRAM) -rm scripts/merged_lvs_boxes.rb \
	  -r $(MERGED_KIT)/lvs/sg13g2.lvs $(MERGED_LVS_SWITCHES) > $(MERGED_LVS_DIR)/klayout.log 2>&1 || status=$$?; \
	echo $$status > $(MERGED_LVS_DIR)/klayout.status; \
	grep -E "Elapsed|Maximum resident" $(MERGED_LVS_DIR)/time.log; \
	python3 scripts/merged_lvs_summary.py --lvsdb $(MERGED_LVS_RUN)/nazca_ppc.lvsdb --log $(MERGED_LVS_RUN)/nazca_ppc.log \
	  --status $$status --gds $(MERGED_LVS_DIR)/nazca_ppc.gds --top nazca_ppc --black-box $(MERGED_SRAM) --summary $(MERGED_LVS_DIR)/summary.txt
