# STRICT ANTENNA CHECK
# The kit's antenna deck counts a diode wherever on the net it sits, so a gate that a diode
# joins only through a higher metal passes, and the partition's abstract carries no antenna
# values to the top. A stricter copy of the deck (scripts/strict_antenna_deck.py, made at
# run time from the kit's file) counts each metal and via only while no diode is joined
# through the layers up to it, and judges every gate against the ratios without diode.
# It reads the filled GDS of the ECO partition and the merged, filled top GDS, each copied
# into the check's own folder first, so the digest printed is that of the layout read.
STRICT_ANTENNA_OUT ?= $(BUILD)/strict_antenna
STRICT_ANTENNA_PARTITION_GDS ?= $(BUILD)/eco/partition/final/ppc_partition.gds
STRICT_ANTENNA_TOP_GDS ?= $(BUILD)/top/final/nazca_ppc.gds
STRICT_ANTENNA_THREADS ?= $(THREADS)
STRICT_ANTENNA_TIMEOUT ?= 3h
STRICT_ANTENNA_KIT_DECK := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc
STRICT_ANTENNA_DECK := $(STRICT_ANTENNA_OUT)/strict_antenna.drc

.PHONY: strict-antenna strict-antenna-partition strict-antenna-top

strict-antenna: strict-antenna-partition strict-antenna-top

$(STRICT_ANTENNA_DECK): FORCE
	python3 scripts/strict_antenna_deck.py --kit-deck $(STRICT_ANTENNA_KIT_DECK) --output $@

# $1 level name, $2 GDS, $3 top cell
define strict_antenna_run
	@test -s $2 || { echo "STRICT ANTENNA FAIL: no GDS at $2"; exit 1; }
	rm -rf $(STRICT_ANTENNA_OUT)/$1
	mkdir -p $(STRICT_ANTENNA_OUT)/$1
	cp $2 $(STRICT_ANTENNA_OUT)/$1/$3.gds
	@echo "strict-antenna-$1 reads $2"
	@cd $(STRICT_ANTENNA_OUT)/$1 && sha256sum $3.gds | tee gds.sha256
	@status=0; cd $(STRICT_ANTENNA_OUT)/$1 && \
	/usr/bin/time -v -o time.log timeout --kill-after=60 $(STRICT_ANTENNA_TIMEOUT) \
	  $(KLAYOUT) -b -r $(abspath $(STRICT_ANTENNA_DECK)) -rd input=$3.gds -rd topcell=$3 \
	  -rd report=antenna.lyrdb -rd threads=$(STRICT_ANTENNA_THREADS) -rd run_mode=deep \
	  > run.log 2>&1 || status=$$?; \
	grep -E "Elapsed|Maximum resident" time.log; \
	python3 $(abspath scripts/strict_antenna_summary.py) --report antenna.lyrdb --deck $(abspath $(STRICT_ANTENNA_DECK)) \
	  --log run.log --status $$status --gds $3.gds --topcell $3 --summary summary.txt
endef

strict-antenna-partition: $(STRICT_ANTENNA_DECK) scripts/strict_antenna_summary.py
	$(call strict_antenna_run,partition,$(STRICT_ANTENNA_PARTITION_GDS),ppc_partition)

strict-antenna-top: $(STRICT_ANTENNA_DECK) scripts/strict_antenna_summary.py
	$(call strict_antenna_run,top,$(STRICT_ANTENNA_TOP_GDS),nazca_ppc)

# The check seen to fail: a gate under a 2,000 um2 Metal2 plate whose diode joins only
# through Metal3 (scripts/strict_antenna_fault.py). The strict deck must mark it from
# Metal2 up, and the kit's deck, which counts that diode, must pass it. The target fails
# unless both hold.
STRICT_ANTENNA_FAULT_DIR := $(STRICT_ANTENNA_OUT)/fault
STRICT_ANTENNA_CELLS_GDS := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds

.PHONY: strict-antenna-fault
strict-antenna-fault: $(STRICT_ANTENNA_DECK) scripts/strict_antenna_summary.py scripts/strict_antenna_fault.py
	rm -rf $(STRICT_ANTENNA_FAULT_DIR)
	mkdir -p $(STRICT_ANTENNA_FAULT_DIR)
	python3 scripts/strict_antenna_fault.py --cells $(STRICT_ANTENNA_CELLS_GDS) --output $(STRICT_ANTENNA_FAULT_DIR)/antenna_fault.gds
	@cd $(STRICT_ANTENNA_FAULT_DIR) && status=0; \
	$(KLAYOUT) -b -r $(abspath $(STRICT_ANTENNA_DECK)) -rd input=antenna_fault.gds -rd topcell=antenna_fault \
	  -rd report=strict.lyrdb -rd threads=2 > strict.log 2>&1 || status=$$?; \
	python3 $(abspath scripts/strict_antenna_summary.py) --report strict.lyrdb --deck $(abspath $(STRICT_ANTENNA_DECK)) \
	  --log strict.log --status $$status --gds antenna_fault.gds --topcell antenna_fault --summary strict.txt \
	  > /dev/null; strict=$$?; \
	status=0; $(KLAYOUT) -b -r $(STRICT_ANTENNA_KIT_DECK) -rd input=antenna_fault.gds -rd topcell=antenna_fault \
	  -rd report=kit.lyrdb -rd threads=2 > kit.log 2>&1 || status=$$?; \
	python3 $(abspath scripts/strict_antenna_summary.py) --report kit.lyrdb --deck $(STRICT_ANTENNA_KIT_DECK) \
	  --log kit.log --status $$status --gds antenna_fault.gds --topcell antenna_fault --summary kit.txt \
	  --label "KIT ANTENNA" > /dev/null; kit=$$?; \
	tail -n 1 strict.txt kit.txt; \
	if [ $$strict -eq 1 ] && grep -q "^  Ant.b_Metal2: " strict.txt && ! grep -q "^problem:" strict.txt && [ $$kit -eq 0 ]; then \
	  echo "STRICT ANTENNA FAULT PASS: the strict deck marks the gate from Metal2 up, the kit's deck passes it"; \
	else echo "STRICT ANTENNA FAULT FAIL: the strict deck must fail on Ant.b_Metal2 and the kit's deck pass"; exit 1; fi
