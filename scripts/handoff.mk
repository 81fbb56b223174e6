# Hand-off of gopak_chip from the last make signoff run, and the pad list of the documents

HANDOFF_SCRIPTS := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
HANDOFF_ROOT := $(abspath $(HANDOFF_SCRIPTS)/..)

.PHONY: handoff pad_list

# GDS, netlists, views, SPEF, SDC, pad list and both sign-off runs into
# build/handoff with its MANIFEST. Nothing is written where a file is missing,
# stale or not the one that sign-off judged.
handoff:
	python3 $(HANDOFF_SCRIPTS)/handoff.py --build $(HANDOFF_ROOT)/build --out $(HANDOFF_ROOT)/build/handoff

pad_list:
	python3 $(HANDOFF_SCRIPTS)/pad_list.py --rst $(HANDOFF_ROOT)/doc/pad_list.rst
