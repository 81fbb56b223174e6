# Flat timing, power ratio, IR drop sum and the final floorplan, on what sign-off and the flow wrote

OWN_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OWN_CHECKS_ROOT := $(abspath $(OWN_CHECKS_DIR)/..)
OWN_SIGNOFF := $(OWN_CHECKS_ROOT)/build/signoff

.PHONY: own-checks check-flat-timing check-power-ratio check-power-ratio-synth check-ir-sum check-floorplan-final \
        check-scan-final check-clock-tree check-cells check-xprop-final check-mbist-final \
        check-antenna-core check-antenna-chip

OWN_FINAL_CORE := $(OWN_CHECKS_ROOT)/build/gopak_core
OWN_FINAL_CHIP := $(OWN_CHECKS_ROOT)/build/gopak_chip

# Every own check on the final databases and the sign-off runs' reports
own-checks: check-flat-timing check-power-ratio check-ir-sum check-floorplan-final check-scan-final \
            check-clock-tree check-cells check-xprop-final check-mbist-final chip_check_tm2 \
            check-antenna-core check-antenna-chip

check-flat-timing:
	python3 -m pytest -q -p no:cacheprovider $(OWN_CHECKS_ROOT)/tests/test_flat_timing.py
	python3 $(OWN_CHECKS_DIR)/check_flat_timing.py

check-power-ratio:
	python3 $(OWN_CHECKS_DIR)/check_power_ratio.py \
	  --netlist $(OWN_SIGNOFF)/gopak_core/layout/final.v \
	  --spef $(OWN_SIGNOFF)/gopak_core/parasitics/typ_1p20V_25C.spef

# Early figure on the synthesized netlist, without parasitics
check-power-ratio-synth:
	python3 $(OWN_CHECKS_DIR)/check_power_ratio.py --netlist $(OWN_CHECKS_ROOT)/build/gopak_core/synth.v

check-ir-sum:
	python3 $(OWN_CHECKS_DIR)/check_ir_sum.py

check-floorplan-final:
	python3 $(OWN_CHECKS_DIR)/check_floorplan.py --odb $(OWN_CHECKS_ROOT)/build/gopak_core/final.odb \
	  --config $(OWN_CHECKS_ROOT)/flow/config.mk

# Scan shift through every chain of the routed core's netlist
check-scan-final:
	python3 $(OWN_CHECKS_DIR)/check_scan.py --netlist $(OWN_FINAL_CORE)/final.v --work $(OWN_CHECKS_ROOT)/build/checks/scan_final

# Insertion delay, skew and clock-path slew, flat from the clk pad, on the
# routed core with sign-off's extraction at each corner
check-clock-tree:
	python3 $(OWN_CHECKS_DIR)/check_clock_tree.py --odb $(OWN_FINAL_CORE)/final.odb \
	  --spef slow=$(OWN_SIGNOFF)/gopak_core/parasitics/slow_1p08V_125C.spef \
	  --spef fast=$(OWN_SIGNOFF)/gopak_core/parasitics/fast_1p32V_m40C.spef \
	  --log-dir $(OWN_CHECKS_ROOT)/build/checks/clock_tree

# Spare-cell share and reach, decap share of the filler area
check-cells:
	python3 $(OWN_CHECKS_DIR)/check_cells.py --odb $(OWN_FINAL_CORE)/final.odb

# Reset X-propagation and self-test on both levels' final netlists
check-xprop-final:
	python3 $(OWN_CHECKS_DIR)/check_reset_xprop.py --netlist $(OWN_FINAL_CHIP)/final.v --netlist $(OWN_FINAL_CORE)/final.v \
	  --work $(OWN_CHECKS_ROOT)/build/checks/reset_xprop_final

check-mbist-final:
	python3 $(OWN_CHECKS_DIR)/check_mbist.py --netlist $(OWN_FINAL_CHIP)/final.v --netlist $(OWN_FINAL_CORE)/final.v \
	  --work $(OWN_CHECKS_ROOT)/build/checks/mbist_final

# Antenna ratios in each level's GDS with the SRAMs' own metal and gates,
# a diode or driver counted only from the metal layer that joins it, which
# sign-off's antenna check (check_antennas on the routed database) does not
# see. The test first shows the check failing on a drawn net.
ANTENNA_THREADS ?= 4
check-antenna-core:
	python3 -m pytest -q -p no:cacheprovider $(OWN_CHECKS_ROOT)/tests/test_antenna_gds.py
	python3 $(OWN_CHECKS_DIR)/check_antenna_gds.py $(OWN_FINAL_CORE)/final.gds --top gopak_core \
	  --work $(OWN_CHECKS_ROOT)/build/checks/antenna_core --threads $(ANTENNA_THREADS)

check-antenna-chip:
	python3 -m pytest -q -p no:cacheprovider $(OWN_CHECKS_ROOT)/tests/test_antenna_gds.py
	python3 $(OWN_CHECKS_DIR)/check_antenna_gds.py $(OWN_FINAL_CHIP)/final.gds --top gopak_chip \
	  --work $(OWN_CHECKS_ROOT)/build/checks/antenna_chip --threads $(ANTENNA_THREADS)
