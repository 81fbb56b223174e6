# Flat timing, power ratio, IR drop sum and the final floorplan, on what sign-off and the flow wrote

OWN_CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
OWN_CHECKS_ROOT := $(abspath $(OWN_CHECKS_DIR)/..)
OWN_SIGNOFF := $(OWN_CHECKS_ROOT)/build/signoff

.PHONY: own-checks check-flat-timing check-power-ratio check-power-ratio-synth check-ir-sum check-floorplan-final

own-checks: check-flat-timing check-power-ratio check-ir-sum check-floorplan-final

check-flat-timing:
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
