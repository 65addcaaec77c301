# Hollandite-INV build

THREADS ?= 4
FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json

include flow/config.mk
-include model/model.mk

export THREADS FLOW_DIR
export SDC_FUNC := flow/sdc/func.sdc
export SDC_SHIFT := flow/sdc/shift.sdc
export SYNTH_FILES := $(shell jq -r '.files | join(" ")' $(DESIGN_JSON))
export SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).synth.v

SCRIPTS := flow/scripts
OPENROAD := openroad -no_init -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place check-floorplan check-floorplan-fault picture ci-flow ci clean
.DELETE_ON_ERROR:
all: place

# Stage stamps
# A stage reruns only when the hash of its input files and settings changes, whatever the files' dates.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(foreach variable,$(2),$(variable)=$($(variable)))'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@D): inputs changed"; fi
endef
FORCE:

# Run a stage's tool and report its time
define timed
	@echo "$(1): $(2)"
	@start=$$(date +%s); $(2) && echo "$(1): done in $$(($$(date +%s) - start)) s"
endef

# Synthesis
SYNTH_SETTINGS := DESIGN_NAME SS_LIBS MACRO_LIBS MACROS SYNTH_PARAMETERS SYNTH_PERIOD_PS SYNTH_FLOP_LIB \
  SYNTH_DONT_USE SYNTH_ABC_SCRIPT SYNTH_EXTRA_MAP SYNTH_DRIVER SYNTH_LOAD_FF TIE_HI TIE_LO SYNTH_BUFFER
$(FLOW_DIR)/synth/inputs.sha: FORCE
	$(call stamp,$(SYNTH_FILES) $(DESIGN_JSON) $(SCRIPTS)/synth.tcl $(SYNTH_ABC_SCRIPT),$(SYNTH_SETTINGS))

$(SYNTH_NETLIST): $(FLOW_DIR)/synth/inputs.sha
	$(call timed,synth,STAGE_DIR=$(@D) yosys -q -l $(@D)/synth.log -c $(SCRIPTS)/synth.tcl)
	@tail -3 $(@D)/synth_stat.txt

synth: $(SYNTH_NETLIST)

# Floorplan
FLOORPLAN_ODB := $(FLOW_DIR)/floorplan/$(DESIGN_NAME).odb
FLOORPLAN_SETTINGS := DESIGN_NAME TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS MACRO_LIBS TRACKS_TCL \
  $(sort $(filter FP_%,$(.VARIABLES)))
$(FLOW_DIR)/floorplan/inputs.sha: FORCE | $(SYNTH_NETLIST)
	$(call stamp,$(SYNTH_NETLIST) $(SDC_FUNC) $(SCRIPTS)/common.tcl $(SCRIPTS)/floorplan.tcl,$(FLOORPLAN_SETTINGS))

$(FLOORPLAN_ODB): $(FLOW_DIR)/floorplan/inputs.sha
	$(call timed,floorplan,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/floorplan.log $(SCRIPTS)/floorplan.tcl > /dev/null)
	@cat $(@D)/floorplan.rpt

floorplan: $(FLOORPLAN_ODB)

# Power grid
PDN_ODB := $(FLOW_DIR)/pdn/$(DESIGN_NAME).odb
PDN_SETTINGS := DESIGN_NAME SS_LIBS MACRO_LIBS SETRC_TCL FP_HALO $(sort $(filter PDN_%,$(.VARIABLES)))
$(FLOW_DIR)/pdn/inputs.sha: FORCE | $(FLOORPLAN_ODB)
	$(call stamp,$(FLOORPLAN_ODB) $(SDC_FUNC) $(SCRIPTS)/common.tcl $(SCRIPTS)/pdn.tcl,$(PDN_SETTINGS))

$(PDN_ODB): $(FLOW_DIR)/pdn/inputs.sha
	$(call timed,pdn,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/pdn.log $(SCRIPTS)/pdn.tcl > /dev/null)

pdn: $(PDN_ODB)

# Placement
PLACE_ODB := $(FLOW_DIR)/place/$(DESIGN_NAME).odb
PLACE_SETTINGS := DESIGN_NAME SS_LIBS MACRO_LIBS SETRC_TCL $(sort $(filter PLACE_% SCAN_%,$(.VARIABLES)))
$(FLOW_DIR)/place/inputs.sha: FORCE | $(PDN_ODB)
	$(call stamp,$(PDN_ODB) $(SDC_FUNC) $(addprefix $(SCRIPTS)/,common.tcl scan.tcl place.tcl report.tcl),$(PLACE_SETTINGS))

$(PLACE_ODB): $(FLOW_DIR)/place/inputs.sha
	$(call timed,place,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/place.log $(SCRIPTS)/place.tcl > /dev/null)
	@cat $(@D)/summary.rpt

place: $(PLACE_ODB)

# Floorplan and scan check, and its fault case, which the check must reject
check-floorplan: $(PLACE_ODB)
	$(OPENROAD) tests/check_floorplan.tcl

check-floorplan-fault: $(PLACE_ODB)
	@mkdir -p $(FLOW_DIR)/check
	CHECK_DB=$(FLOW_DIR)/check/fault.odb $(OPENROAD) -log $(FLOW_DIR)/check/fault.log tests/cases/floorplan_fault.tcl
	@if CHECK_DB=$(FLOW_DIR)/check/fault.odb $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_DIR)/check/fault_check.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a turned SRAM and a moved pin"; exit 1; fi
	@grep "^FAIL" $(FLOW_DIR)/check/fault_check.log
	@grep -q "^FAIL orientation/" $(FLOW_DIR)/check/fault_check.log && grep -q "^FAIL pins/south" $(FLOW_DIR)/check/fault_check.log
	@echo "check-floorplan-fault: the check failed on the faults, as it must"

# Layout picture of the placed design
# The GUI leaves out cells that are drawn smaller than a few pixels, so draw at twice the size and reduce.
runs/placed.png: $(PLACE_ODB) $(SCRIPTS)/picture.tcl
	PICTURE_DB=$(abspath $<) PICTURE=$(abspath $(FLOW_DIR))/place/placed_full.png PICTURE_WIDTH=$$((2 * $(PICTURE_WIDTH))) \
	  xvfb-run -a openroad -no_init -no_splash -gui $(SCRIPTS)/picture.tcl
	convert $(FLOW_DIR)/place/placed_full.png -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@

picture: runs/placed.png

# Everything CI needs from the flow
ci-flow: place check-floorplan

ci:
	bash tests/ci.sh

clean:
	rm -rf $(FLOW_DIR)
