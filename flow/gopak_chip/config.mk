# ORFS design configuration of gopak_chip: pad ring around the hardened core partition

export DESIGN_NAME     = gopak_chip
export DESIGN_NICKNAME = gopak_chip
export PLATFORM        = ihp-sg13g2

CHIP_DIR    := $(dir $(abspath $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(CHIP_DIR)/../..)
KIT_DIR      = $(FLOW_HOME)/platforms/ihp-sg13g2

# Sources and constraints
# The whole RTL is read so that the core elaborates, and the core is kept as a
# black box: it is placed from its own layout.
RTL_FILES = $(if $(wildcard $(PROJECT_DIR)/rtl/files.f), \
              $(addprefix $(PROJECT_DIR)/,$(shell grep -v '^\s*\(#\|//\|$$\)' $(PROJECT_DIR)/rtl/files.f)), \
              $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export VERILOG_FILES      = $(RTL_FILES)
# CHIP_NETLIST names a netlist to start from instead, for bring-up.
ifneq ($(CHIP_NETLIST),)
export SYNTH_NETLIST_FILES = $(CHIP_NETLIST)
endif
export SYNTH_HDL_FRONTEND = slang
export SYNTH_BLACKBOXES   = gopak_core
export SDC_FILE           = $(PROJECT_DIR)/constraints/gopak_chip.sdc
export SYNTH_SCRIPT       = $(CHIP_DIR)/synth.tcl

# Core partition view
# The routed core's LEF is used once it exists. Until then the chip reads an
# abstract of the core's floorplan, which chip.mk writes before the flow reads
# this file.
CORE_VIEW_LEF = $(PROJECT_DIR)/build/gopak_core/views/gopak_core.lef
CORE_LEF ?= $(if $(wildcard $(CORE_VIEW_LEF)),$(CORE_VIEW_LEF),$(PROJECT_DIR)/build/gopak_chip/gopak_core_abstract.lef)

# The SRAMs sit inside the core, and their Liberty only lets its RTL elaborate.
SRAMS = RM_IHPSG13_1P_1024x64_c2_bm_bist \
        RM_IHPSG13_1P_512x64_c2_bm_bist \
        RM_IHPSG13_1P_64x64_c2_bm_bist
export ADDITIONAL_LEFS     = $(CORE_LEF)
export ADDITIONAL_SLOW_LIBS = $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_slow_1p08V_125C.lib)
export ADDITIONAL_TYP_LIBS  = $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_typ_1p20V_25C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach m,$(SRAMS),$(KIT_DIR)/lib/$(m)_fast_1p32V_m55C.lib)
export ADDITIONAL_LIBS      = $(ADDITIONAL_TYP_LIBS)

# Pads are instantiated, never inferred, and their ports take no buffer.
export DONT_USE_CELLS    = sg13g2_IOPad*
export DONT_BUFFER_PORTS = 1

# Floorplan
# From the die edge: seal ring 70 um, bond pads 70 um, pads 180 um, the core
# ring band 60 um and a routing margin of at least 40 um to the partition. The
# die side follows from the partition's and is rounded up to 10 um.
export IO_SEALRING_OFFSET = 70
export IO_BONDPAD_SIZE    = 70
export IO_LENGTH          = 180
export CORE_RING_BAND     = 60
CORE_MARGIN = 40
RING_STACK := $(shell echo $$(( $(IO_SEALRING_OFFSET) + $(IO_BONDPAD_SIZE) + $(IO_LENGTH) + $(CORE_RING_BAND) )))
CORE_SIDE  := $(shell awk '$$1 == "SIZE" { print $$2; exit }' $(CORE_LEF) 2>/dev/null)
ifeq ($(CORE_SIDE),)
$(error No core view $(CORE_LEF): run make chip_abstract)
endif
DIE_SIDE := $(shell awk 'BEGIN { side = $(CORE_SIDE) + 2 * ($(RING_STACK) + $(CORE_MARGIN)); \
                                 printf "%d", int((side + 9.999) / 10) * 10 }')
export DIE_AREA  = 0 0 $(DIE_SIDE) $(DIE_SIDE)
CORE_END := $(shell echo $$(( $(DIE_SIDE) - $(RING_STACK) )))
export CORE_AREA = $(RING_STACK) $(RING_STACK) $(CORE_END) $(CORE_END)
export FOOTPRINT_TCL = $(CHIP_DIR)/pad_ring.tcl
# The partition is placed by the pad ring script; rows stop 10 um from it.
export MACRO_PLACE_HALO = 10 10

# Power grid
export PDN_TCL      = $(CHIP_DIR)/pdn.tcl
export POST_PDN_TCL = $(CHIP_DIR)/pad_feeds.tcl

# Routing
# Signals stay on Metal2 to Metal5; TopMetal1 and TopMetal2 carry the rings
# and the straps.
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
