# Reset X and self-test checks in Icarus Verilog; CHECK_NETLIST="a.v b.v" runs them on netlists

CHECKS_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
CHECK_NETLIST ?=
NETLIST_ARGS = $(foreach file,$(CHECK_NETLIST),--netlist $(abspath $(file)))

.PHONY: check-xprop check-mbist

check-xprop:
	python3 $(CHECKS_DIR)/check_reset_xprop.py $(NETLIST_ARGS)

check-mbist:
	python3 $(CHECKS_DIR)/check_mbist.py $(NETLIST_ARGS)
