# gopak_chip flow: synthesis and floorplan in ORFS, then the project's routing, GDS merge, seal ring and fill

CHIP_FLOW    := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHIP_PROJECT := $(abspath $(CHIP_FLOW)/../..)
CHIP_BUILD   := $(CHIP_PROJECT)/build/gopak_chip
CHIP_RESULTS := $(CHIP_BUILD)/results/ihp-sg13g2/gopak_chip/base
CHIP_THREADS ?= 2
CHIP_FLOW_HOME ?= $(or $(FLOW_HOME),/opt/orfs/flow)
CHIP_KIT     := $(CHIP_FLOW_HOME)/platforms/ihp-sg13g2
CHIP_PDK     := $(PDK_ROOT)/ihp-sg13g2

CHIP_ORFS = nice -n 10 $(MAKE) --no-print-directory -C $(CHIP_FLOW_HOME) \
              DESIGN_CONFIG=$(CHIP_FLOW)/config.mk WORK_HOME=$(CHIP_BUILD) \
              NUM_CORES=$(CHIP_THREADS) FLOW_VARIANT=base

CHIP_OPENROAD = nice -n 10 openroad -no_init -no_splash -threads $(CHIP_THREADS) -exit

# Core partition views
# The routed core's LEF and GDS are used once they exist, else an abstract of
# the core's database.
CHIP_CORE_VIEW_LEF = $(CHIP_PROJECT)/build/gopak_core/views/gopak_core.lef
CHIP_CORE_GDS_FILE = $(CHIP_PROJECT)/build/gopak_core/final.gds
CHIP_CORE_ODB     ?= $(CHIP_PROJECT)/build/gopak_core/floorplan.odb
CHIP_CORE_ABSTRACT = $(CHIP_BUILD)/gopak_core_abstract.lef
CHIP_CORE_LEF      = $(if $(wildcard $(CHIP_CORE_VIEW_LEF)),$(CHIP_CORE_VIEW_LEF),$(CHIP_CORE_ABSTRACT))

.PHONY: chip chip_abstract chip_synth chip_floorplan chip_route chip_gds chip_check_tm2 chip_image chip_clean

# Stages run in order, each from the results of the one before.
chip:
	$(MAKE) -f $(CHIP_FLOW)/chip.mk chip_synth
	$(MAKE) -f $(CHIP_FLOW)/chip.mk chip_floorplan
	$(MAKE) -f $(CHIP_FLOW)/chip.mk chip_route
	$(MAKE) -f $(CHIP_FLOW)/chip.mk chip_gds
	$(MAKE) -f $(CHIP_FLOW)/chip.mk chip_check_tm2

$(CHIP_CORE_ABSTRACT): $(CHIP_CORE_ODB) $(CHIP_FLOW)/core_abstract.tcl
	mkdir -p $(dir $@)
	CORE_ODB=$(CHIP_CORE_ODB) CORE_LEF=$@ $(CHIP_OPENROAD) $(CHIP_FLOW)/core_abstract.tcl

chip_abstract: $(if $(wildcard $(CHIP_CORE_VIEW_LEF)),,$(CHIP_CORE_ABSTRACT))

# Synthesis: pads and the core as a black box
chip_synth: chip_abstract
	$(CHIP_ORFS) CORE_LEF=$(CHIP_CORE_LEF) clean_synth
	$(CHIP_ORFS) CORE_LEF=$(CHIP_CORE_LEF) synth
	cp $(CHIP_RESULTS)/1_2_yosys.v $(CHIP_BUILD)/synth.v

# Floorplan: pad ring, core placement and power grid
chip_floorplan: chip_abstract
	test -f $(CHIP_RESULTS)/1_synth.odb || { echo "run make chip_synth first"; exit 1; }
	$(CHIP_ORFS) CORE_LEF=$(CHIP_CORE_LEF) clean_floorplan
	$(CHIP_ORFS) CORE_LEF=$(CHIP_CORE_LEF) do-floorplan
	cp $(CHIP_RESULTS)/2_floorplan.odb $(CHIP_BUILD)/floorplan.odb

chip_clean:
	rm -rf $(CHIP_BUILD)/results $(CHIP_BUILD)/logs $(CHIP_BUILD)/reports $(CHIP_BUILD)/objects

# Routing: antenna cells at the partition's pins, then the pad-to-partition nets
chip_route:
	test -f $(CHIP_RESULTS)/2_floorplan.odb || { echo "run make chip_floorplan first"; exit 1; }
	CHIP_FLOORPLAN_ODB=$(CHIP_RESULTS)/2_floorplan.odb CHIP_WORK=$(CHIP_BUILD) CHIP_DEF=$(CHIP_RESULTS)/6_final.def NUM_CORES=$(CHIP_THREADS) \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  $(CHIP_OPENROAD) $(CHIP_FLOW)/route.tcl > $(CHIP_BUILD)/route.log 2>&1 \
	  || { tail -20 $(CHIP_BUILD)/route.log; exit 1; }

# GDS: cells merged under the routed DEF, then seal ring and fill
CHIP_LYT      = $(CHIP_BUILD)/objects/ihp-sg13g2/gopak_chip/base/klayout.lyt
CHIP_CORE_GDS = $(if $(wildcard $(CHIP_CORE_GDS_FILE)),$(CHIP_CORE_GDS_FILE),$(CHIP_BUILD)/gopak_core_abstract.gds)
CHIP_ABSTRACT_ARGS = $(if $(wildcard $(CHIP_CORE_GDS_FILE)),,--abstract gopak_core)
# The SRAMs' layouts are read here too, since the partition's GDS may leave
# them as empty cells.
CHIP_SRAM_GDS = $(foreach m,1024x64 512x64 64x64,$(CHIP_KIT)/gds/RM_IHPSG13_1P_$(m)_c2_bm_bist.gds)
CHIP_CELL_GDS = $(CHIP_KIT)/gds/sg13g2_stdcell.gds $(CHIP_KIT)/gds/sg13g2_io.gds \
                $(CHIP_KIT)/gds/bondpad_70x70.gds $(CHIP_SRAM_GDS) $(CHIP_CORE_GDS)
CHIP_PYTHON  ?= $(or $(PYTHON_EXE),python3)
# SRAM cells that the kit draws empty, as the platform lists them
CHIP_ALLOW_EMPTY = RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)

$(CHIP_BUILD)/gopak_core_abstract.gds: $(CHIP_FLOW)/abstract_gds.py chip_abstract
	$(CHIP_PYTHON) $(CHIP_FLOW)/abstract_gds.py $(CHIP_CORE_LEF) $@ --map $(CHIP_KIT)/sg13g2.map

chip_gds: $(CHIP_CORE_GDS)
	test -f $(CHIP_RESULTS)/6_final.def || { echo "run make chip_route first"; exit 1; }
	$(CHIP_ORFS) CORE_LEF=$(CHIP_CORE_LEF) $(CHIP_LYT)
	GDS_ALLOW_EMPTY='$(CHIP_ALLOW_EMPTY)' klayout -zz -rd design_name=gopak_chip -rd in_def=$(CHIP_RESULTS)/6_final.def \
	  -rd in_files="$(CHIP_CELL_GDS)" -rd seal_file="" -rd out_file=$(CHIP_BUILD)/merged.gds \
	  -rd tech_file=$(CHIP_LYT) -rd layer_map="" \
	  -r $(CHIP_FLOW_HOME)/util/def2stream.py > $(CHIP_BUILD)/gds_merge.log 2>&1 \
	  || { tail -20 $(CHIP_BUILD)/gds_merge.log; exit 1; }
	PDK=ihp-sg13g2 KLAYOUT_PATH=$(CHIP_PDK)/libs.tech/klayout klayout -n sg13g2 -zz \
	  -rd width=$$(awk '/^DIEAREA/ { print $$7 / 1000; exit }' $(CHIP_RESULTS)/6_final.def) \
	  -rd height=$$(awk '/^DIEAREA/ { print $$8 / 1000; exit }' $(CHIP_RESULTS)/6_final.def) \
	  -rd output=$(CHIP_BUILD)/sealring.gds -r $(CHIP_PDK)/libs.tech/klayout/tech/scripts/sealring.py
	$(CHIP_PYTHON) $(CHIP_FLOW)/finish_gds.py --input $(CHIP_BUILD)/merged.gds --seal $(CHIP_BUILD)/sealring.gds \
	  --output $(CHIP_BUILD)/final.gds $(CHIP_ABSTRACT_ARGS)

# TopMetal2 spacing of wide lines (TM2.bR) on the tapeout GDS
chip_check_tm2:
	$(CHIP_PYTHON) $(CHIP_PROJECT)/scripts/check_tm2_spacing.py $(CHIP_BUILD)/final.gds --top gopak_chip

# Picture of the routed chip for the documents
chip_image:
	CHIP_DB=$(CHIP_BUILD)/final.odb IMAGE_FILE=$(CHIP_BUILD)/chip_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit $(CHIP_FLOW)/chip_image.tcl
	python3 $(CHIP_PROJECT)/flow/png_palette.py $(CHIP_BUILD)/chip_full.png $(CHIP_PROJECT)/runs/gopak_chip_route.png \
	  "Routed gopak_chip, written by make chip_image"
