# ORFS design configuration of the gopak_core partition

export DESIGN_NAME     = gopak_core
export DESIGN_NICKNAME = gopak_core
export PLATFORM        = ihp-sg13g2

FLOW_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)
KIT_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2

# Sources and constraints
# Every file of the list except the chip top and the pads belongs to the core.
RTL_FILE_LIST ?= $(PROJECT_DIR)/rtl/files.f
RTL_ENTRIES    = $(shell grep -v '^\s*\(#\|//\|$$\)' $(RTL_FILE_LIST))
RTL_CORE       = $(foreach f,$(RTL_ENTRIES),$(if $(filter gopak_chip.sv pad_%.sv,$(notdir $(f))),,$(f)))
export VERILOG_FILES = $(foreach f,$(RTL_CORE),$(firstword $(wildcard $(PROJECT_DIR)/$(f) $(PROJECT_DIR)/rtl/$(f) $(f))))
export SDC_FILE      = $(PROJECT_DIR)/constraints/gopak_core.sdc
export SYNTH_HDL_FRONTEND = slang

# Memories
# The kit's SRAM Liberty gives A_DOUT a max_capacitance of 6.4e-14 in pF
# units, which stops the resizer (RSZ-0169). The flow reads copies with the
# 0.064 pF that the delay tables reach, made by the project Makefile.
SRAMS     = RM_IHPSG13_1P_1024x64_c2_bm_bist \
            RM_IHPSG13_1P_512x64_c2_bm_bist \
            RM_IHPSG13_1P_64x64_c2_bm_bist
SRAM_VIEWS = $(WORK_HOME)/views

export ADDITIONAL_LEFS = $(foreach m,$(SRAMS),$(KIT_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m)_slow_1p08V_125C.lib)

# Corners
# Synthesis maps against the slow corner, where timing binds.
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m)_slow_1p08V_125C.lib)
export FAST_LIB_FILES = $(KIT_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                        $(foreach m,$(SRAMS),$(SRAM_VIEWS)/$(m)_fast_1p32V_m55C.lib)
export LIB_FILES      = $(SLOW_LIB_FILES)

# Pad cells would otherwise serve ABC as input buffers.
export DONT_USE_CELLS = sg13g2_IOPad*

# Synthesis
# Flops on the always-on clk that share an enable go behind a clock gate of
# their own, which the listening power needs (flow/synth_clockgate.tcl).
export SYNTH_SCRIPT        = $(FLOW_DIR)/synth_clockgate.tcl
export SYNTH_HIERARCHICAL  = 0
export ABC_AREA            = 1
export REMOVE_ABC_BUFFERS  = 1

# Floorplan
export CORE_UTILIZATION_TARGET = 52
export PLACEMENT_GROWTH_PCT    = 6
export CORE_MARGIN_UM          = 10.08
export MACRO_HALO_UM           = 20
export MACRO_MOUTH_HALO_UM     = 40
export SPINE_DENSITY           = 0.60
export PRE_FLOORPLAN_TCL       = $(FLOW_DIR)/scan_and_size.tcl
export MACRO_PLACEMENT_TCL     = $(FLOW_DIR)/floorplan.tcl
export POST_MACRO_PLACE_TCL    = $(FLOW_DIR)/fixed_cells.tcl
export MACRO_PLACE_HALO        = $(MACRO_HALO_UM) $(MACRO_HALO_UM)
export TAPCELL_TCL             = $(FLOW_DIR)/rows.tcl
export MAKE_TRACKS             = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL           = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL                 = $(FLOW_DIR)/pdn.tcl
export MIN_ROUTING_LAYER       = Metal2
export MAX_ROUTING_LAYER       = Metal5

# Placement
export PLACE_DENSITY        = 0.60
export GPL_TIMING_DRIVEN    = 1
# Scan chains are stitched by location once the flops have places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/place_report.tcl

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_layers.tcl

# Repair
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN  = 0.03
export TNS_END_PERCENT    = 100
