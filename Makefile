# gopak_core implementation flow (ORFS, ihp-sg13g2)

PROJECT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD    := $(PROJECT)/build/gopak_core
RESULTS  := $(BUILD)/results/ihp-sg13g2/gopak_core/base
THREADS  ?= 8

ORFS = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(BUILD) \
         NUM_CORES=$(THREADS) FLOW_VARIANT=base

.PHONY: synth floorplan place check_floorplan place_image clean_flow sram_views

KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(foreach m,1024x64 512x64 64x64,$(foreach c,slow_1p08V_125C fast_1p32V_m55C, \
               $(BUILD)/views/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(c).lib))

# SRAM Liberty with A_DOUT's max_capacitance in the library's own unit (pF)
$(BUILD)/views/%.lib: $(KIT_LIB)/%.lib
	mkdir -p $(dir $@)
	sed 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $< > $@
	grep -q 'max_capacitance : 0.064' $@

sram_views: $(SRAM_LIBS)

# Each stage restarts from the database that the stage before saved.
synth: sram_views
	$(ORFS) clean_synth
	$(ORFS) synth
	cp $(RESULTS)/1_2_yosys.v $(BUILD)/synth.v

floorplan: sram_views
	test -f $(RESULTS)/1_synth.odb || { echo "run make synth first"; exit 1; }
	$(ORFS) clean_floorplan
	$(ORFS) do-floorplan
	cp $(RESULTS)/2_floorplan.odb $(BUILD)/floorplan.odb

place: sram_views
	test -f $(RESULTS)/2_floorplan.odb || { echo "run make floorplan first"; exit 1; }
	$(ORFS) clean_place
	$(ORFS) do-place
	cp $(RESULTS)/3_place.odb $(BUILD)/placed.odb
	cp $(RESULTS)/3_place.sdc $(BUILD)/placed.sdc

check_floorplan:
	python3 $(PROJECT)/scripts/check_floorplan.py --odb $(BUILD)/placed.odb --config $(PROJECT)/flow/config.mk

# Picture of the placed core for the run records
place_image:
	PLACED_DB=$(BUILD)/placed.odb IMAGE_FILE=$(BUILD)/placed_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(PROJECT)/flow/place_image.tcl
	python3 $(PROJECT)/flow/png_palette.py $(BUILD)/placed_full.png $(PROJECT)/runs/gopak_core_place.png \
	  "Placed gopak_core, written by make place_image"

clean_flow:
	rm -rf $(BUILD)/results $(BUILD)/logs $(BUILD)/reports $(BUILD)/objects

# Checks on every landing
include $(PROJECT)/scripts/checks.mk
include $(PROJECT)/flow/gopak_chip/chip.mk
include $(PROJECT)/scripts/own_checks.mk

SIGNOFF_THREADS ?= 8

.PHONY: ci model_test vectors function early

ci: model_test function synth floorplan place check_floorplan chip_synth early

model_test:
	python3 -m pytest -q $(PROJECT)/model/test_model.py

vectors:
	python3 $(PROJECT)/model/gen_vectors.py

function:
	signoff run $(PROJECT)/signoff/gopak_chip.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants --out $(PROJECT)/build/signoff/function_chip
	signoff run $(PROJECT)/signoff/gopak_core.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(PROJECT)/build/signoff/function_core

early:
	signoff run $(PROJECT)/signoff/gopak_core.toml -j $(SIGNOFF_THREADS) --early $(BUILD)/placed.odb --out $(PROJECT)/build/signoff/early_core
	signoff run $(PROJECT)/signoff/gopak_chip.toml -j $(SIGNOFF_THREADS) --early $(CHIP_BUILD)/synth.v --out $(PROJECT)/build/signoff/early_chip
