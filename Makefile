# Hollandite-INV build

THREADS ?= 4
FLOW_DIR ?= build/flow
DESIGN_JSON ?= design.json

include flow/config.mk
-include model/model.mk
include tests/gatesim/gatesim.mk
include tests/layout/layout.mk
include tests/formal/formal.mk
include tests/faults/faults.mk
include tests/windows/windows.mk
include tests/power/power.mk
include tests/repeat/repeat.mk

export THREADS FLOW_DIR
export SDC_FUNC := flow/sdc/func.sdc
export SDC_SHIFT := flow/sdc/shift.sdc
export SYNTH_FILES := $(shell jq -r '.files | join(" ")' $(DESIGN_JSON))
export SYNTH_NETLIST := $(FLOW_DIR)/synth/$(DESIGN_NAME).synth.v

SCRIPTS := flow/scripts
OPENROAD := openroad -no_init -threads $(THREADS) -exit

.PHONY: all synth floorplan pdn place cts resize groute droute eco recover final views signoff run-tcl check-floorplan check-floorplan-fault picture ci-flow ci clean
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

# Add shift-mode slacks to a stage's summary, from the parasitics that the stage wrote (%c stands for the corner)
define shift_report
$(call timed,shift report,STAGE_DIR=$(1) SHIFT_SPEF=$(2) $(OPENROAD) -log $(1)/shift.log $(SCRIPTS)/report_shift.tcl > /dev/null)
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
FLOORPLAN_SETTINGS := DESIGN_NAME TECH_LEF CELL_LEFS MACRO_LEFS SS_LIBS MACRO_LIBS TRACKS_TCL TIE_HI TIE_LO \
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
# The gate-level benches' own SCAN_ settings do not touch placement
PLACE_SETTINGS := DESIGN_NAME SS_LIBS MACRO_LIBS SETRC_TCL REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_MAX_FANOUT \
  TIE_LO $(sort $(filter-out SCAN_CHAINS SCAN_FAULT_% SCAN_VERILATOR,$(filter PLACE_% SCAN_% SPARE_%,$(.VARIABLES))))
$(FLOW_DIR)/place/inputs.sha: FORCE | $(PDN_ODB)
	$(call stamp,$(PDN_ODB) $(SDC_FUNC) $(addprefix $(SCRIPTS)/,common.tcl scan.tcl spares.tcl place.tcl place_mirror.tcl report.tcl),$(PLACE_SETTINGS))

$(PLACE_ODB): $(FLOW_DIR)/place/inputs.sha
	$(call timed,place,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/place.log $(SCRIPTS)/place.tcl > /dev/null)
	$(call timed,mirror,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/mirror.log $(SCRIPTS)/place_mirror.tcl > /dev/null)
	@cat $(@D)/summary.rpt

place: $(PLACE_ODB)

# Clock trees, with the SRAM clock pins hung back at their scheduled offsets
CTS_ODB := $(FLOW_DIR)/cts/$(DESIGN_NAME).odb
CTS_SETTINGS := DESIGN_NAME SS_LIBS FF_LIBS TT_LIBS MACRO_LIBS SETRC_TCL PLACE_DONT_USE SCAN_ENABLE SCAN_RESETS \
  $(sort $(filter CTS_%,$(.VARIABLES)))
$(FLOW_DIR)/cts/inputs.sha: FORCE | $(PLACE_ODB)
	$(call stamp,$(PLACE_ODB) $(FLOW_DIR)/place/scan_chains.txt $(SDC_FUNC) $(CTS_OFFSETS) \
	  $(addprefix $(SCRIPTS)/,common.tcl corners.tcl clock_leaves.tcl scan.tcl hold_classes.tcl cts.tcl offsets.tcl),$(CTS_SETTINGS))

$(CTS_ODB): $(FLOW_DIR)/cts/inputs.sha
	$(call timed,cts,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/cts.log $(SCRIPTS)/cts.tcl > /dev/null)
	@cat $(@D)/offsets.rpt $(@D)/clock.rpt $(@D)/hold_classes_placed_order.rpt $(@D)/hold_classes.rpt

cts: $(CTS_ODB)

# Timing and hold repair at both corners
RESIZE_ODB := $(FLOW_DIR)/resize/$(DESIGN_NAME).odb
RESIZE_SETTINGS := DESIGN_NAME SS_LIBS FF_LIBS MACRO_LIBS SETRC_TCL PLACE_DONT_USE SCAN_ENABLE SCAN_RESETS CTS_WIRE_LAYER REPAIR_SLEW_MARGIN REPAIR_CAP_MARGIN REPAIR_MAX_FANOUT \
  $(sort $(filter RESIZE_% HOLD_%,$(.VARIABLES)))
$(FLOW_DIR)/resize/inputs.sha: FORCE | $(CTS_ODB)
	$(call stamp,$(CTS_ODB) $(SDC_FUNC) $(SDC_SHIFT) $(addprefix $(SCRIPTS)/,common.tcl corners.tcl scan.tcl hold_classes.tcl resize.tcl \
	  mirror.tcl report_corners.tcl report_shift.tcl),$(RESIZE_SETTINGS))

$(RESIZE_ODB): $(FLOW_DIR)/resize/inputs.sha
	$(call timed,resize,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/resize.log $(SCRIPTS)/resize.tcl > /dev/null)
	$(call timed,mirror,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/mirror.log $(SCRIPTS)/mirror.tcl > /dev/null)
	$(call shift_report,$(@D),$(@D)/estimate_%c.spef)
	@cat $(@D)/summary.rpt

resize: $(RESIZE_ODB)

# Global routing with repair and antennas
GROUTE_ODB := $(FLOW_DIR)/groute/$(DESIGN_NAME).odb
GROUTE_SETTINGS := $(RESIZE_SETTINGS) FP_SIGNAL_LAYERS FP_CLOCK_LAYERS $(sort $(filter GRT_%,$(.VARIABLES)))
$(FLOW_DIR)/groute/inputs.sha: FORCE | $(RESIZE_ODB)
	$(call stamp,$(RESIZE_ODB) $(SDC_FUNC) $(SDC_SHIFT) $(addprefix $(SCRIPTS)/,common.tcl corners.tcl scan.tcl hold_classes.tcl groute.tcl \
	  report_corners.tcl report_shift.tcl),$(GROUTE_SETTINGS))

$(GROUTE_ODB): $(FLOW_DIR)/groute/inputs.sha
	$(call timed,groute,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/groute.log $(SCRIPTS)/groute.tcl > /dev/null)
	$(call shift_report,$(@D),$(@D)/estimate_%c.spef)
	@cat $(@D)/summary.rpt

groute: $(GROUTE_ODB)

# Detailed routing
DROUTE_ODB := $(FLOW_DIR)/droute/$(DESIGN_NAME).odb
DROUTE_SETTINGS := DESIGN_NAME FP_SIGNAL_LAYERS $(sort $(filter DRT_%,$(.VARIABLES)))
$(FLOW_DIR)/droute/inputs.sha: FORCE | $(GROUTE_ODB)
	$(call stamp,$(GROUTE_ODB) $(FLOW_DIR)/groute/route.guide $(addprefix $(SCRIPTS)/,common.tcl droute.tcl),$(DROUTE_SETTINGS))

$(DROUTE_ODB): $(FLOW_DIR)/droute/inputs.sha
	$(call timed,droute,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/droute.log $(SCRIPTS)/droute.tcl > /dev/null)

droute: $(DROUTE_ODB)

# Metal-free timing ECO on the routed layout
ECO_ODB := $(FLOW_DIR)/eco/$(DESIGN_NAME).odb
ECO_SETTINGS := DESIGN_NAME SS_LIBS FF_LIBS MACRO_LIBS SETRC_TCL PLACE_DONT_USE SCAN_ENABLE FP_SIGNAL_LAYERS FP_CLOCK_LAYERS CTS_SRAM_CLOCK_PINS \
  GRT_ADJUSTMENTS $(sort $(filter ECO_%,$(.VARIABLES)))
$(FLOW_DIR)/eco/inputs.sha: FORCE | $(DROUTE_ODB)
	$(call stamp,$(DROUTE_ODB) $(SDC_FUNC) $(CTS_OFFSETS) $(addprefix $(SCRIPTS)/,common.tcl corners.tcl offsets.tcl eco.tcl eco_apply.tcl report_corners.tcl),$(ECO_SETTINGS))

$(ECO_ODB): $(FLOW_DIR)/eco/inputs.sha
	$(call timed,eco,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/eco.log $(SCRIPTS)/eco.tcl > /dev/null)
	@cat $(@D)/summary.rpt
	$(call timed,eco apply,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/eco_apply.log $(SCRIPTS)/eco_apply.tcl > /dev/null)

eco: $(ECO_ODB)

# Threshold-flavour recovery on the routed layout, guarded at SS and FF in both modes
RECOVER_ODB := $(FLOW_DIR)/recover/$(DESIGN_NAME).odb
RECOVER_SETTINGS := DESIGN_NAME SS_LIBS FF_LIBS TT_LIBS MACRO_LIBS FP_SIGNAL_LAYERS FP_CLOCK_LAYERS GRT_ADJUSTMENTS ECO_SETUP_MARGIN ECO_HOLD_GUARD
$(FLOW_DIR)/recover/inputs.sha: FORCE | $(ECO_ODB)
	$(call stamp,$(ECO_ODB) $(FLOW_DIR)/eco/$(DESIGN_NAME).spef $(SDC_FUNC) $(SDC_SHIFT) $(addprefix $(SCRIPTS)/,common.tcl recover.tcl),$(RECOVER_SETTINGS))

$(RECOVER_ODB): $(FLOW_DIR)/recover/inputs.sha
	$(call timed,recover,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/recover.log $(SCRIPTS)/recover.tcl > /dev/null)
	@cat $(@D)/summary.rpt

recover: $(RECOVER_ODB)

# Fill, final database, netlists, parasitics and GDS
FINAL_ODB := $(FLOW_DIR)/final/$(DESIGN_NAME).odb
FINAL_GDS := $(FLOW_DIR)/final/$(DESIGN_NAME).gds
FINAL_SETTINGS := DESIGN_NAME SS_LIBS FF_LIBS MACRO_LIBS SETRC_TCL SCAN_ENABLE $(sort $(filter FINAL_%,$(.VARIABLES)))
$(FLOW_DIR)/final/inputs.sha: FORCE | $(RECOVER_ODB)
	$(call stamp,$(RECOVER_ODB) $(SDC_FUNC) $(SDC_SHIFT) $(addprefix $(SCRIPTS)/,common.tcl corners.tcl final.tcl report_corners.tcl report_shift.tcl),$(FINAL_SETTINGS))

$(FINAL_ODB): $(FLOW_DIR)/final/inputs.sha
	$(call timed,final,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/final.log $(SCRIPTS)/final.tcl > /dev/null)
	$(call shift_report,$(@D),$(@D)/$(DESIGN_NAME).spef)
	@cat $(@D)/summary.rpt

# The technology file names its LEFs relative to the DEF's folder, so it is generated there
$(FINAL_GDS): $(FINAL_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(@D))
	$(call timed,gds,klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(@D)/$(DESIGN_NAME).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(@D)/streaming.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1)
	@mv $(@D)/streaming.gds $@

final: $(FINAL_GDS)

# Placed netlist, with the scan chains stitched, for the gate-level benches in CI
PLACED_NETLIST := $(FLOW_DIR)/place/$(DESIGN_NAME).v
$(PLACED_NETLIST): $(PLACE_ODB) $(SCRIPTS)/netlist.tcl
	NETLIST_DB=$< NETLIST_OUT=$@ $(OPENROAD) $(SCRIPTS)/netlist.tcl > /dev/null

# Hand-off views, among them the abstract and the timing models
include flow/handoff.mk

views: handoff

# Floorplan and scan check, and its fault case, which the check must reject
check-floorplan: $(PLACE_ODB)
	$(OPENROAD) tests/check_floorplan.tcl

check-floorplan-fault: $(PLACE_ODB)
	@mkdir -p $(FLOW_DIR)/check
	CHECK_DB=$(FLOW_DIR)/check/fault.odb $(OPENROAD) -log $(FLOW_DIR)/check/fault.log tests/cases/floorplan_fault.tcl
	@if CHECK_DB=$(FLOW_DIR)/check/fault.odb $(OPENROAD) tests/check_floorplan.tcl > $(FLOW_DIR)/check/fault_check.log 2>&1; then \
	  echo "check-floorplan-fault: the check passed a turned SRAM, a moved pin, a bypassed scan_out gate and missing spare groups"; exit 1; fi
	@grep "^FAIL" $(FLOW_DIR)/check/fault_check.log
	@grep -q "^FAIL orientation/" $(FLOW_DIR)/check/fault_check.log && grep -q "^FAIL pins/south" $(FLOW_DIR)/check/fault_check.log && \
	  grep -q "^FAIL scan_out_gate/5:" $(FLOW_DIR)/check/fault_check.log && test $$(grep -c "^FAIL scan_out_gate/" $(FLOW_DIR)/check/fault_check.log) -eq 1 && \
	  grep -q "^FAIL spare_groups:" $(FLOW_DIR)/check/fault_check.log && grep -q "^FAIL spare_reach:" $(FLOW_DIR)/check/fault_check.log
	@echo "check-floorplan-fault: the check failed on the faults, as it must"

# Layout picture of the placed design
# The GUI leaves out cells that are drawn smaller than a few pixels, so draw at twice the size and reduce.
runs/placed.png: $(PLACE_ODB) $(SCRIPTS)/picture.tcl
	PICTURE_DB=$(abspath $<) PICTURE=$(abspath $(FLOW_DIR))/place/placed_full.png PICTURE_WIDTH=$$((2 * $(PICTURE_WIDTH))) \
	  xvfb-run -a openroad -no_init -no_splash -gui $(SCRIPTS)/picture.tcl
	convert $(FLOW_DIR)/place/placed_full.png -resize $(PICTURE_WIDTH)x -colors 32 PNG8:$@

# Layout picture of the routed design, signal and clock wires shown
ROUTED_DB ?= $(FINAL_ODB)
runs/routed.png: $(ROUTED_DB) $(SCRIPTS)/picture.tcl
	PICTURE_DB=$(abspath $<) PICTURE=$(abspath $(FLOW_DIR))/final/routed_full.png PICTURE_WIDTH=$$((2 * $(PICTURE_WIDTH))) \
	  PICTURE_ROUTING=1 xvfb-run -a openroad -no_init -no_splash -gui $(SCRIPTS)/picture.tcl
	convert $(FLOW_DIR)/final/routed_full.png -resize $(PICTURE_WIDTH)x -colors 64 PNG8:$@

picture: runs/placed.png runs/routed.png

# Run a Tcl script with the flow's settings, for inspection
run-tcl:
	STAGE_DIR=$(FLOW_DIR)/$(or $(STAGE),scratch) $(OPENROAD) $(SCRIPT)

# Whole sign-off: the flow to GDS, the hand-off views, the sign-off command and the project's own checks
# SIGNOFF_RECORD=1 renews the sign-off record, runs/signoff.csv.
SIGNOFF_RECORD ?=
signoff:
	$(MAKE) $(FINAL_GDS)
	THREADS=$(THREADS) FLOW_DIR=$(FLOW_DIR) SIGNOFF_RECORD=$(SIGNOFF_RECORD) bash tests/signoff.sh

# Everything CI needs from the flow
ci-flow: place check-floorplan

ci:
	bash tests/ci.sh

clean:
	rm -rf $(FLOW_DIR)
