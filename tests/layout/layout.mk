# Layout checks of the final database

FINAL_ODB ?= $(FLOW_DIR)/final/$(DESIGN_NAME).odb
FINAL_SPEF ?= $(FLOW_DIR)/final/$(DESIGN_NAME).spef
FLOORPLAN_ODB ?= $(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb
CLOCK_OFFSETS ?= $(or $(CTS_OFFSETS),flow/clock_offsets.csv)
LAYOUT_DIR ?= $(FLOW_DIR)/layout
FF_LIBS ?= $(subst _SS_,_FF_,$(SS_LIBS))
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
LAYOUT_ONLY ?=
# Hold buffers: at most half of release 1.0's 9,094 cells and 663.0 um2
LAYOUT_HOLD_MAX_COUNT ?= 4547
LAYOUT_HOLD_MAX_AREA ?= 331.5
# SLVT share of the cells: the specification allows 28%, and no release may rise above release 1.0's 13.28%
LAYOUT_SLVT_MAX_PCT ?= 13.28

export FINAL_ODB FINAL_SPEF FLOORPLAN_ODB CLOCK_OFFSETS LAYOUT_DIR FF_LIBS LAYOUT_HOLD_MAX_COUNT LAYOUT_HOLD_MAX_AREA LAYOUT_SLVT_MAX_PCT

.PHONY: layout-checks layout-checks-fault

# Run every check, then fail if any figure failed
layout-checks:
	$(LAYOUT_PYTHON) tests/layout/run_checks.py checks $(if $(LAYOUT_ONLY),--only $(LAYOUT_ONLY))

# Damage copies of the inputs; each check must fail on its own fault
layout-checks-fault:
	$(LAYOUT_PYTHON) tests/layout/run_checks.py faults $(if $(LAYOUT_ONLY),--only $(LAYOUT_ONLY))
