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

# Core partition view
# CORE_ODB is the core's latest layout (its floorplan until it is routed).
# The chip reads a LEF abstract of it, written by core_abstract.tcl.
CORE_ODB ?= $(PROJECT_DIR)/build/gopak_core/results/ihp-sg13g2/gopak_core/base/2_floorplan.odb
CORE_LEF ?= $(PROJECT_DIR)/build/chip/gopak_core.lef

$(CORE_LEF): $(CORE_ODB) $(CHIP_DIR)/core_abstract.tcl
	mkdir -p $(dir $@)
	CORE_ODB=$(CORE_ODB) CORE_LEF=$@ $(OPENROAD_EXE) -no_init -no_splash -threads $(NUM_CORES) -exit $(CHIP_DIR)/core_abstract.tcl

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
# Die: seal ring 70 um, bond pads 70 um, pads 180 um and the 40 um core ring
# band on each side of the partition, then rounded up to 3.1 mm.
export DIE_AREA        = 0 0 3100 3100
export CORE_AREA       = 360 360 2740 2740
export FOOTPRINT_TCL   = $(CHIP_DIR)/pad_ring.tcl
export IO_SEALRING_OFFSET  = 70
export IO_BONDPAD_SIZE     = 70
export IO_LENGTH           = 180
export CORE_RING_BAND      = 40
