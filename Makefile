# gopak_core implementation flow (ORFS, ihp-sg13g2)

PROJECT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FLOW_HOME ?= /opt/orfs/flow
BUILD    := $(PROJECT)/build/gopak_core
RESULTS  := $(BUILD)/results/ihp-sg13g2/gopak_core/base
THREADS  ?= 8
# The back end's results repeat exactly only at a fixed thread count
ROUTE_THREADS ?= 12

ORFS = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
         DESIGN_CONFIG=$(PROJECT)/flow/config.mk WORK_HOME=$(BUILD) \
         NUM_CORES=$(THREADS) FLOW_VARIANT=base

.PHONY: synth floorplan place check_floorplan place_image clean_flow sram_views cts route final eco views core

# Back-end stages read the front end's settings and then the back end's
ROUTE_ORFS = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(PROJECT)/flow/route_config.mk WORK_HOME=$(BUILD) \
               NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=base

KIT_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
SRAM_LIBS := $(foreach m,1024x64 512x64 64x64,$(foreach c,slow_1p08V_125C fast_1p32V_m55C, \
               $(BUILD)/views/RM_IHPSG13_1P_$(m)_c2_bm_bist_$(c).lib))

# SRAM Liberty with A_DOUT's max_capacitance in the library's own unit (pF).
# The SRAMs' input slew limit falls from 0.5952 ns at the slow corner to
# 0.476 ns at typical and 0.38 ns at fast. The flow repairs and judges slew
# at the slow corner only, so its slow copy holds every such input to the
# slow slew that can still give 0.38 ns at the fast corner. Sign-off's
# extraction has one resistance and scales the capacitance by 1.12 (slow)
# and 0.88 (fast); a wire's own slew therefore shrinks by at most
# 0.88/1.12 = 0.786 from slow to fast, and a driver's slew by more, so
# 0.46 ns at slow gives at most 0.362 ns at fast and 0.411 ns at typical.
# On the final core of run release_1_3 the 217 SRAM inputs with 0.25 ns or
# more at slow had 0.35 to 0.65 times that at fast.
SRAM_SLOW_SLEW = $(if $(findstring slow,$*),-e 's/max_transition\( *\): *"0.5952"/max_transition\1: "0.46"/')
$(BUILD)/views/%.lib: $(KIT_LIB)/%.lib $(PROJECT)/Makefile
	mkdir -p $(dir $@)
	sed -e 's/max_capacitance  *: *"6.4e-14"/max_capacitance : 0.064/' $(SRAM_SLOW_SLEW) $< > $@
	grep -q 'max_capacitance : 0.064' $@
	! grep -q '"0.5952"' $@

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

# Clock tree, with timing repair on the tree (flow/post_cts.tcl)
cts: sram_views
	test -f $(RESULTS)/3_place.odb || { echo "run make place first"; exit 1; }
	$(ROUTE_ORFS) clean_cts
	$(ROUTE_ORFS) do-cts

# Global route with antenna repair, decap, detailed route, and the repair on
# extracted parasitics with the changed nets routed again (flow/detail_route.tcl)
route: sram_views
	test -f $(RESULTS)/4_cts.odb || { echo "run make cts first"; exit 1; }
	$(ROUTE_ORFS) clean_route
	$(ROUTE_ORFS) do-route

# Fill, final report and GDS with the SRAM layouts, the last timing report at
# sign-off's corner scaling (flow/final_timing.tcl); copies for sign-off and the chip
final: sram_views
	test -f $(RESULTS)/5_route.odb || { echo "run make route first"; exit 1; }
	$(ROUTE_ORFS) clean_finish
	$(ROUTE_ORFS) do-finish
	$(ROUTE_ORFS) do-gds
	$(ROUTE_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/final_timing.tcl RUN_LOG_NAME_STEM=6_timing
	for f in odb gds sdc spef v; do cp $(RESULTS)/6_final.$$f $(BUILD)/final.$$f; done

# ECO on the routed core at sign-off's corners (flow/eco.tcl), then the final
# report and GDS of that database
ECO_ORFS = nice -n 10 $(MAKE) --no-print-directory -C $(FLOW_HOME) \
             DESIGN_CONFIG=$(PROJECT)/flow/route_config.mk WORK_HOME=$(BUILD) \
             NUM_CORES=$(ROUTE_THREADS) FLOW_VARIANT=eco
ECO_RESULTS = $(BUILD)/results/ihp-sg13g2/gopak_core/eco
eco: sram_views
	test -f $(RESULTS)/6_final.odb || { echo "run make final first"; exit 1; }
	rm -rf $(ECO_RESULTS) $(BUILD)/logs/ihp-sg13g2/gopak_core/eco $(BUILD)/reports/ihp-sg13g2/gopak_core/eco
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/eco.tcl RUN_LOG_NAME_STEM=6_eco
	test -f $(ECO_RESULTS)/6_1_fill.odb || { echo "the ECO wrote no database"; exit 1; }
	$(ECO_ORFS) do-6_report
	$(ECO_ORFS) do-gds
	$(ECO_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/final_timing.tcl RUN_LOG_NAME_STEM=6_timing
	for f in odb gds sdc spef v; do cp $(ECO_RESULTS)/6_final.$$f $(BUILD)/final.$$f; done

# The partition's views: Liberty at each corner and mode in a session of its
# own (with several corners loaded, the fast view took the slow corner's
# clock-to-output), and the LEF abstract
VIEW_CORNERS = slow typ fast
VIEW_MODES   = func shift
views:
	test -f $(BUILD)/final.odb || { echo "run make final first"; exit 1; }
	mkdir -p $(BUILD)/views $(BUILD)/logs
	set -e; for mode in $(VIEW_MODES); do for corner in $(VIEW_CORNERS); do \
	  lef=0; if [ $$corner = slow ] && [ $$mode = func ]; then lef=1; fi; \
	  VIEW_CORNER=$$corner VIEW_MODE=$$mode VIEW_DB=$(BUILD)/final.odb VIEW_SPEF=$(BUILD)/final.spef \
	  VIEW_DIR=$(BUILD)/views VIEW_LEF=$$lef FLOW_HOME=$(FLOW_HOME) \
	  openroad -no_init -no_splash -threads 1 -exit $(PROJECT)/flow/views.tcl > $(BUILD)/logs/views_$${mode}_$$corner.log 2>&1 \
	  || { tail -20 $(BUILD)/logs/views_$${mode}_$$corner.log; exit 1; }; \
	  done; done

# Every stage of the core, in order
core:
	$(MAKE) synth
	$(MAKE) floorplan
	$(MAKE) place
	$(MAKE) check_floorplan
	$(MAKE) cts
	$(MAKE) route
	$(MAKE) final
	$(MAKE) views

# Floorplan and scan targets, then constraints, macros and supplies of the
# placed core (scripts/check_placed.tcl)
check_floorplan:
	python3 $(PROJECT)/scripts/check_floorplan.py --odb $(BUILD)/placed.odb --config $(PROJECT)/flow/config.mk
	PLACED_DB=$(BUILD)/placed.odb PLACED_SDC=$(PROJECT)/constraints/gopak_core.sdc SRAM_VIEWS=$(BUILD)/views \
	  FLOW_CONFIG=$(PROJECT)/flow/config.mk openroad -no_init -no_splash -threads 4 -exit $(PROJECT)/scripts/check_placed.tcl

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
include $(PROJECT)/scripts/handoff.mk

SIGNOFF_THREADS ?= 8
# The chip's run reached 45 GB at three cores (DRC of the merged GDS).
CHIP_SIGNOFF_THREADS ?= 3

.PHONY: ci model_test antenna_check_test vectors function early tools signoff signoff-runs signoff-core release-runs

# Tools, kit and Python modules of make signoff, installed where a registry
# serves them and checked before the first stage
tools:
	python3 -m pip install --quiet --disable-pip-version-check pytest
	python3 $(PROJECT)/scripts/check_tools.py --python python3 --klayout-python $(or $(PYTHON_EXE),python3)

# Every level from the committed files to GDS, both levels' sign-off runs
# with their figures recorded in runs/signoff.csv, then the own checks.
# Every step runs; the target fails if any did.
signoff:
	$(MAKE) tools
	$(MAKE) core
	$(MAKE) signoff-runs

# The core's sign-off run (eight cores, its log shown when it ends) goes
# beside the chip's build and the own checks that read only the final
# databases and GDS. The checks on the core's sign-off run follow it, and the chip's
# sign-off run goes alone after them, since it reached 45 GB. The checks on
# both levels' sign-off runs come last.
signoff-runs:
	status=0; \
	$(MAKE) --no-print-directory signoff-core > $(PROJECT)/build/signoff_core.log 2>&1 & core=$$!; \
	$(MAKE) chip || status=1; \
	$(MAKE) -k -j3 --output-sync=target check-floorplan-final check-scan-final check-cells \
	  check-xprop-final check-mbist-final check-antenna-core check-antenna-chip || status=1; \
	wait $$core || status=1; \
	cat $(PROJECT)/build/signoff_core.log; \
	$(MAKE) -k -j2 --output-sync=target check-clock-tree check-power-ratio || status=1; \
	signoff run $(PROJECT)/signoff/gopak_chip.toml -j $(CHIP_SIGNOFF_THREADS) --record || status=1; \
	$(MAKE) -k -j2 --output-sync=target check-flat-timing check-ir-sum || status=1; \
	exit $$status

signoff-core:
	signoff run $(PROJECT)/signoff/gopak_core.toml -j $(SIGNOFF_THREADS) --record

# The release bars on the same build, once the record from make signoff is
# committed: the sign-off command compares a release run's figures with the
# record and refuses to write the record in that run.
release-runs:
	status=0; \
	signoff run $(PROJECT)/signoff/gopak_core.toml -j $(SIGNOFF_THREADS) --release --out $(PROJECT)/build/signoff/release_core || status=1; \
	signoff run $(PROJECT)/signoff/gopak_chip.toml -j $(CHIP_SIGNOFF_THREADS) --release --out $(PROJECT)/build/signoff/release_chip || status=1; \
	exit $$status

ci: model_test antenna_check_test function synth floorplan place check_floorplan chip_synth early

model_test:
	python3 -m pytest -q $(PROJECT)/model/test_model.py

# The strict antenna check on drawn nets (it fails on a gate alone and on a
# diode joined only through Metal2)
antenna_check_test:
	python3 -m pytest -q -p no:cacheprovider $(PROJECT)/tests/test_antenna_gds.py

vectors:
	python3 $(PROJECT)/model/gen_vectors.py

function:
	signoff run $(PROJECT)/signoff/gopak_chip.toml -j $(SIGNOFF_THREADS) --only lock,design,bench,mutants,coverage --out $(PROJECT)/build/signoff/function_chip
	signoff run $(PROJECT)/signoff/gopak_core.toml -j $(SIGNOFF_THREADS) --only lock,design,bench --out $(PROJECT)/build/signoff/function_core

early:
	signoff run $(PROJECT)/signoff/gopak_core.toml -j $(SIGNOFF_THREADS) --early $(BUILD)/placed.odb --out $(PROJECT)/build/signoff/early_core
	signoff run $(PROJECT)/signoff/gopak_chip.toml -j $(SIGNOFF_THREADS) --early $(CHIP_BUILD)/synth.v --out $(PROJECT)/build/signoff/early_chip
