# Layout checks of the final database

FINAL_ODB ?= $(FLOW_DIR)/final/$(DESIGN_NAME).odb
FINAL_SPEF ?= $(FLOW_DIR)/final/$(DESIGN_NAME).spef
FLOORPLAN_ODB ?= $(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb
CLOCK_OFFSETS ?= $(or $(CTS_OFFSETS),flow/clock_offsets.csv)
LAYOUT_DIR ?= $(FLOW_DIR)/layout
FF_LIBS ?= $(subst _SS_,_FF_,$(SS_LIBS))
LAYOUT_PYTHON := $(or $(PYTHON_EXE),python3)
LAYOUT_ONLY ?=

export FINAL_ODB FINAL_SPEF FLOORPLAN_ODB CLOCK_OFFSETS LAYOUT_DIR FF_LIBS

.PHONY: layout-checks layout-checks-fault

# Run every check, then fail if any figure failed
layout-checks:
	$(LAYOUT_PYTHON) tests/layout/run_checks.py checks $(if $(LAYOUT_ONLY),--only $(LAYOUT_ONLY))

# Damage copies of the inputs; each check must fail on its own fault
layout-checks-fault:
	$(LAYOUT_PYTHON) tests/layout/run_checks.py faults $(if $(LAYOUT_ONLY),--only $(LAYOUT_ONLY))
