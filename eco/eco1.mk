# ECO 1 on the routed 1.0 database

ECO1_SOURCE := $(FLOW_DIR)/eco1_source
ECO1_PATCHES := eco/id_version.patch
ECO1_TEST_PATCHES := eco/id_version_test.patch
ECO1_DESIGN := $(ECO1_SOURCE)/design.json
ECO1_SYNTH_DIR := $(FLOW_DIR)/eco1_synth
ECO1_SYNTH_NETLIST := $(ECO1_SYNTH_DIR)/$(DESIGN_NAME).synth.v

.PHONY: eco1-source eco1-synth

# Patched copy of the RTL and testbench
# The copy and its design file are rebuilt whenever a source or a patch changes, and the paths in the design file
# point into the copy, so that sign-off reads the patched sources.
$(ECO1_SOURCE)/inputs.sha: FORCE
	$(call stamp,$(sort $(wildcard rtl/*.sv rtl/macro_models/*.v tb/*)) $(DESIGN_JSON) $(ECO1_PATCHES) $(ECO1_TEST_PATCHES),)

$(ECO1_DESIGN): $(ECO1_SOURCE)/inputs.sha
	rm -rf $(ECO1_SOURCE)/rtl $(ECO1_SOURCE)/tb
	cp -r rtl tb $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES) $(ECO1_TEST_PATCHES); do patch -d $(ECO1_SOURCE) -p1 --no-backup-if-mismatch < $$patch || exit 1; done
	jq --arg dir $(ECO1_SOURCE) '.files |= map($$dir + "/" + .) | .bench.files |= map($$dir + "/" + .) | .bench.inc |= map($$dir + "/" + .)' \
	  $(DESIGN_JSON) > $@

eco1-source: $(ECO1_DESIGN)

# Synthesis of the patched RTL, with the settings of the 1.0 netlist
$(ECO1_SYNTH_DIR)/inputs.sha: FORCE | $(ECO1_DESIGN)
	$(call stamp,$(ECO1_DESIGN) $(shell jq -r '.files[]' $(DESIGN_JSON) | sed 's|^|$(ECO1_SOURCE)/|') $(SCRIPTS)/synth.tcl \
	  $(SYNTH_ABC_SCRIPT),$(SYNTH_SETTINGS))

$(ECO1_SYNTH_NETLIST): $(ECO1_SYNTH_DIR)/inputs.sha
	$(call timed,eco1 synth,STAGE_DIR=$(@D) SYNTH_FILES="$$(jq -r '.files | join(" ")' $(ECO1_DESIGN))" \
	  yosys -q -l $(@D)/synth.log -c $(SCRIPTS)/synth.tcl)
	@tail -3 $(@D)/synth_stat.txt

eco1-synth: $(ECO1_SYNTH_NETLIST)

# ECO stage, from the 1.0 final database, which it leaves as it is
# A final folder given in ECO1_FROM is taken as it is; the flow's own is brought up to date first.
ECO1_FROM ?= $(FLOW_DIR)/final
ECO1_BASE_SYNTH ?= $(SYNTH_NETLIST)
ECO1_DIR := $(FLOW_DIR)/eco1
ECO1_ODB := $(ECO1_DIR)/$(DESIGN_NAME).odb
ECO1_GDS := $(ECO1_DIR)/$(DESIGN_NAME).gds
export ECO1_FROM
export ECO1_PATCH := $(ECO1_DIR)/patch.tcl
export ECO1_SCAN_OUT_GATE := AND2x2_ASAP7_75t_R
export ECO1_SCAN_CHAINS := 18
export ECO1_ENABLE_FANOUT := 40
export ECO1_ENABLE_GATES := 3
export ECO1_CLEARANCE := 100
export ECO1_CLEAR_LEVELS := 3
export ECO1_CHECK_MARGIN := 2000
export ECO1_CHECK_TILE := 40000
export ECO1_ROUTE_ROUNDS := 12
export ECO1_HOLD_GCELLS := 3
export ECO1_NEIGHBOUR_BELOW := 0
export ECO1_NEIGHBOUR_SPAN_UM := 0.1
export ECO1_RESOLVE := obstacle
export ECO1_OBSTACLE_MIN := 2
export ECO1_PIN_SPAN := 10
export ECO1_PIN_LAYERS := M1 M2
# Router passes of each later round; violations left at obstructions then start a second try of the round with
# those markers' held nets released (eco/eco1_round.tcl), at most two tries
export ECO1_ROUND_END_ITERATION := 16
ECO1_START := $(if $(filter $(abspath $(ECO1_FROM)),$(abspath $(FLOW_DIR)/final)),$(FINAL_GDS))
ECO1_SETTINGS := DESIGN_NAME SS_LIBS FF_LIBS MACRO_LIBS SETRC_TCL SCAN_ENABLE FP_SIGNAL_LAYERS FP_CLOCK_LAYERS GRT_ADJUSTMENTS \
  DRT_END_ITERATION FINAL_FILL_CELLS ECO1_SCAN_OUT_GATE ECO1_SCAN_CHAINS ECO1_ENABLE_FANOUT ECO1_ENABLE_GATES ECO1_CLEARANCE ECO1_CLEAR_LEVELS ECO1_CHECK_MARGIN ECO1_CHECK_TILE ECO1_ROUTE_ROUNDS ECO1_HOLD_GCELLS \
  ECO1_NEIGHBOUR_BELOW ECO1_NEIGHBOUR_SPAN_UM ECO1_RESOLVE ECO1_OBSTACLE_MIN ECO1_PIN_SPAN \
  ECO1_PIN_LAYERS ECO1_ROUND_END_ITERATION

.PHONY: eco1

# Functional patch: the cones of the patched netlist that the 1.0 netlist lacks
$(ECO1_PATCH): $(ECO1_BASE_SYNTH) $(ECO1_SYNTH_NETLIST) eco/cone_patch.py
	@mkdir -p $(@D)
	python3 eco/cone_patch.py $(ECO1_BASE_SYNTH) $(ECO1_SYNTH_NETLIST) $@.new --liberty $(SS_LIBS) $(MACRO_LIBS) \
	  --dont-use $(foreach pattern,$(SYNTH_DONT_USE),'$(pattern)') --work $(@D)/patch > $(@D)/patch.log
	@tail -1 $(@D)/patch.log
	@mv $@.new $@

$(ECO1_DIR)/inputs.sha: FORCE | $(ECO1_START) $(ECO1_PATCH)
	$(call stamp,$(ECO1_FROM)/$(DESIGN_NAME).odb $(ECO1_PATCH) $(SDC_FUNC) $(SDC_SHIFT) eco/eco1.tcl eco/eco1_lib.tcl eco/eco1_round.tcl eco/eco1_rounds.sh \
	  $(addprefix $(SCRIPTS)/,common.tcl corners.tcl report_corners.tcl report_shift.tcl),$(ECO1_SETTINGS))

$(ECO1_ODB): $(ECO1_DIR)/inputs.sha
	@rm -f $(@D)/round_*.odb $(@D)/state_*.tcl $(@D)/next_* $(@D)/check_*.rpt $(@D)/retry_* $(@D)/changes_*.part
	$(call timed,eco1,STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/eco1.log eco/eco1.tcl > /dev/null)
	$(call timed,eco1 rounds,bash eco/eco1_rounds.sh $(@D) $(OPENROAD))
	$(call shift_report,$(@D),$(@D)/$(DESIGN_NAME).spef)
	@grep "^cells_or_nets" $(@D)/changes.rpt
	@cat $(@D)/summary.rpt

$(ECO1_GDS): $(ECO1_ODB)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(@D))
	$(call timed,eco1 gds,klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(@D)/$(DESIGN_NAME).def \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(@D)/streaming.gds -rd tech_file=$(@D)/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1)
	@mv $(@D)/streaming.gds $@

eco1: $(ECO1_GDS)
