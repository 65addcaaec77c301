# Power by group and kind, from the sign-off run's instance table

POWER_TABLE ?= build/signoff/$(DESIGN_NAME)/power/instances.tsv
POWER_NETLIST ?= $(FLOW_DIR)/final/$(DESIGN_NAME).v
POWER_DIR ?= $(FLOW_DIR)/power

.PHONY: power-groups power-groups-fault

power-groups:
	@mkdir -p $(POWER_DIR)
	python3 tests/power/power_groups.py $(POWER_TABLE) --netlist $(POWER_NETLIST) --limits signoff/$(DESIGN_NAME).limits.toml \
	  > $(POWER_DIR)/groups.txt || { cat $(POWER_DIR)/groups.txt; echo "power-groups: the report stopped"; exit 1; }
	@cat $(POWER_DIR)/groups.txt

# Fault case: a copy of the table with one line cut short, which the report must refuse
power-groups-fault:
	@mkdir -p $(POWER_DIR)
	awk -F'\t' -v OFS='\t' 'NR == 1000 {NF = 3} {print}' $(POWER_TABLE) > $(POWER_DIR)/damaged.tsv
	@if python3 tests/power/power_groups.py $(POWER_DIR)/damaged.tsv > $(POWER_DIR)/fault.log 2>&1; then \
	  echo "power-groups-fault: the report read a table with a short line"; exit 1; fi
	@grep -q "line 1000: 3 fields" $(POWER_DIR)/fault.log && cat $(POWER_DIR)/fault.log
	@echo "power-groups-fault: the report refused the damaged table, as it must"
