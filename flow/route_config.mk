# ORFS design configuration of gopak_core from the clock tree on: the
# settings of synthesis, floorplan and placement, then the back end's, which
# override the repair margins
include $(dir $(abspath $(lastword $(MAKEFILE_LIST))))config.mk
include $(FLOW_DIR)backend.mk
