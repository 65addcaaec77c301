# Hand-off views for chip integration

HANDOFF_DIR ?= $(FLOW_DIR)/handoff
HANDOFF_FROM ?= $(FLOW_DIR)/final
HANDOFF_LAYER_MAP ?= $(PDK_ROOT)/asap7/cdslib/asap7_TechLib_10/asap7_fromAPR.layermap
HANDOFF_TOLERANCE_PS ?= 3
HANDOFF_TRANSITION_PS ?= 10
export HANDOFF_FROM HANDOFF_TRANSITION_PS

HANDOFF_STEM := $(HANDOFF_DIR)/$(DESIGN_NAME)
HANDOFF_SOURCE := $(HANDOFF_FROM)/$(DESIGN_NAME)
HANDOFF_VIEWS := $(addprefix $(HANDOFF_STEM),.gds .lef _ss.lib _tt.lib _ff.lib .v .pg.v .spef _func.sdc _shift.sdc)
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check

.PHONY: handoff handoff-check handoff-check-fault handoff-sdc-check handoff-sdc-check-fault

# Bring the flow's own final folder up to date first
# A folder with a database but no stage stamp was copied in. Its files are taken as they are, because the stamps would otherwise start
# the whole flow in that folder.
HANDOFF_FINAL :=
ifneq ($(filter $(abspath $(HANDOFF_FROM)),$(abspath $(FLOW_DIR)/final)),)
ifneq ($(wildcard $(HANDOFF_FROM)/inputs.sha)$(if $(wildcard $(HANDOFF_SOURCE).odb),,none),)
HANDOFF_FINAL := $(HANDOFF_FROM)/$(DESIGN_NAME).gds
endif
endif

# Timing models, one corner a session, and the abstract with the slow corner
# The rules wait on the parasitics, which the final stage writes with its database, to keep the database's own rule out.
HANDOFF_MODEL_INPUTS := $(HANDOFF_SOURCE).spef $(SDC_FUNC) $(SCRIPTS)/common.tcl $(SCRIPTS)/views.tcl $(HANDOFF_FINAL)
define handoff_model
	@mkdir -p $(@D)
	$(call timed,handoff $(1),VIEW_CORNER=$(1) STAGE_DIR=$(@D) $(OPENROAD) -log $(@D)/views_$(1).log $(SCRIPTS)/views.tcl > /dev/null)
endef

$(HANDOFF_STEM)_ss.lib $(HANDOFF_STEM).lef &: $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,ss)

$(HANDOFF_STEM)_%.lib: $(HANDOFF_MODEL_INPUTS)
	$(call handoff_model,$*)

# GDS with the filler cells of the final stage, streamed with the kit's layer map
# The technology file names its LEFs relative to the DEF's folder, so it is generated against the final folder.
$(HANDOFF_STEM).gds: $(HANDOFF_SOURCE).def $(HANDOFF_LAYER_MAP) $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KLAYOUT_TECH) --output $(@D)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --reference-dir $(abspath $(HANDOFF_FROM))
	$(call timed,handoff gds,klayout -zz -rd design_name=$(DESIGN_NAME) -rd in_def=$(abspath $(HANDOFF_SOURCE).def) \
	  -rd in_files="$(CELL_GDS)" -rd seal_file="" -rd out_file=$(@D)/streaming.gds -rd tech_file=$(@D)/klayout.lyt \
	  -rd layer_map=$(abspath $(HANDOFF_LAYER_MAP)) -r $(FLOW_HOME)/util/def2stream.py > $(@D)/gds.log 2>&1)
	@mv $(@D)/streaming.gds $@

# Netlists and parasitics as the final stage wrote them
$(addprefix $(HANDOFF_STEM),.v .pg.v .spef): $(HANDOFF_STEM)%: $(HANDOFF_SOURCE)% $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $< $@

# Constraints of both modes as plain SDC, one mode a session, with the port budgets resolved on the final layout
HANDOFF_SDC_HELPER ?= /opt/signoff/sdc.tcl
HANDOFF_SDC_INPUTS := $(HANDOFF_SOURCE).spef $(HANDOFF_SDC_HELPER) $(SCRIPTS)/common.tcl $(SCRIPTS)/handoff_sdc.tcl $(HANDOFF_FINAL)
define handoff_sdc
	@mkdir -p $(@D)
	$(call timed,handoff sdc $(1),HANDOFF_MODE=$(1) HANDOFF_MODE_SDC=$(2) HANDOFF_SDC=$@ \
	  $(OPENROAD) -log $(@D)/sdc_$(1).log $(SCRIPTS)/handoff_sdc.tcl > /dev/null)
	@grep "^handoff sdc: $(1):" $(@D)/sdc_$(1).log
endef

$(HANDOFF_STEM)_func.sdc: $(SDC_FUNC) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,func,$(SDC_FUNC))

$(HANDOFF_STEM)_shift.sdc: $(SDC_SHIFT) $(HANDOFF_SDC_INPUTS)
	$(call handoff_sdc,shift,$(SDC_SHIFT))

# List the views with their sizes and checksums
handoff: $(HANDOFF_VIEWS)
	@cd $(HANDOFF_DIR) && { echo "# $(DESIGN_NAME) from $(abspath $(HANDOFF_FROM)), source $$(git -C $(CURDIR) describe --always --dirty)"; \
	  sha256sum $(notdir $(HANDOFF_VIEWS)); } > manifest.txt
	@cd $(HANDOFF_DIR) && ls -l $(notdir $(HANDOFF_VIEWS)) | awk '{printf "handoff: %-28s %12d bytes\n", $$NF, $$5}'

# Port timing of the routed block at SS, in the model's conditions
$(HANDOFF_CHECK_DIR)/block_ss.txt: $(HANDOFF_SOURCE).spef $(SDC_FUNC) $(SCRIPTS)/common.tcl tests/handoff/block_timing.tcl $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	$(call timed,block timing,BLOCK_TIMING=$@.new $(OPENROAD) -log $(@D)/block_ss.log tests/handoff/block_timing.tcl > /dev/null)
	@mv $@.new $@

# Compare the SS model with the block
handoff-check: $(HANDOFF_STEM)_ss.lib $(HANDOFF_CHECK_DIR)/block_ss.txt
	python3 tests/handoff/compare.py $^ --tolerance $(HANDOFF_TOLERANCE_PS)

# Fault cases, which the compare must reject: the fast model, and a slow one written with the load and driving cell of func.sdc
$(HANDOFF_CHECK_DIR)/sdc_model_ss.lib: $(HANDOFF_SOURCE).spef $(SDC_FUNC) $(SCRIPTS)/common.tcl tests/cases/handoff_sdc_model.tcl \
  $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	$(call timed,fault model,FAULT_MODEL=$@ $(OPENROAD) -log $(@D)/sdc_model_ss.log tests/cases/handoff_sdc_model.tcl > /dev/null)

define handoff_fault
	@python3 tests/handoff/compare.py $(1) $(HANDOFF_CHECK_DIR)/block_ss.txt --tolerance $(HANDOFF_TOLERANCE_PS) \
	  > $(HANDOFF_CHECK_DIR)/fault_$(basename $(notdir $(1))).log 2>&1; status=$$?; cat $(HANDOFF_CHECK_DIR)/fault_$(basename $(notdir $(1))).log; \
	  if [ $$status -ne 1 ]; then echo "handoff-check-fault: the compare gave exit $$status on $(notdir $(1)), not a failed figure"; exit 1; fi
	@echo "handoff-check-fault: the compare failed on $(notdir $(1)), as it must"
endef

handoff-check-fault: $(HANDOFF_STEM)_ff.lib $(HANDOFF_CHECK_DIR)/sdc_model_ss.lib $(HANDOFF_CHECK_DIR)/block_ss.txt
	$(call handoff_fault,$(HANDOFF_STEM)_ff.lib)
	$(call handoff_fault,$(HANDOFF_CHECK_DIR)/sdc_model_ss.lib)

# Plain-SDC check: each mode's hand-off SDC read by OpenSTA alone against the flow's SDC in OpenROAD, port slacks at SS
HANDOFF_SDC_TOLERANCE_PS ?= 1
HANDOFF_STA ?= $(shell command -v sta)
HANDOFF_STA_PATH ?= /usr/bin:/bin
HANDOFF_MODE_SDC_func := $(SDC_FUNC)
HANDOFF_MODE_SDC_shift := $(SDC_SHIFT)
handoff_sdc_files = $(HANDOFF_STEM)_$(1).sdc $(HANDOFF_CHECK_DIR)/sdc_flow_$(1).txt $(HANDOFF_CHECK_DIR)/sdc_handoff_$(1).txt

$(HANDOFF_CHECK_DIR)/sdc_flow_%.txt: $(SDC_FUNC) $(SDC_SHIFT) $(HANDOFF_SOURCE).spef $(HANDOFF_SDC_HELPER) $(SCRIPTS)/common.tcl \
  tests/handoff/sdc_slacks.tcl $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	$(call timed,sdc check $* flow,SDC_CHECK_SIDE=flow SDC_CHECK_MODE=$* SDC_CHECK_FILE=$(HANDOFF_MODE_SDC_$*) SDC_CHECK_OUTPUT=$@ \
	  $(OPENROAD) -log $(@D)/sdc_flow_$*.log tests/handoff/sdc_slacks.tcl > /dev/null)
	@grep "^sdc-check:" $(@D)/sdc_flow_$*.log

# The sign-off command is kept off the path, and sta is named by its full path
define handoff_sta_slacks
	@mkdir -p $(@D)
	@if [ -z "$(HANDOFF_STA)" ]; then echo "sdc-check: no sta on the path"; exit 1; fi
	$(call timed,sdc check $(1) handoff,PATH=$(HANDOFF_STA_PATH) SDC_CHECK_SIDE=handoff SDC_CHECK_MODE=$(1) SDC_CHECK_FILE=$< \
	  SDC_CHECK_OUTPUT=$@ $(HANDOFF_STA) -no_init -no_splash -threads $(THREADS) -exit tests/handoff/sdc_slacks.tcl > $(basename $@).log 2>&1)
	@grep "^sdc-check:" $(basename $@).log
endef

$(HANDOFF_CHECK_DIR)/sdc_handoff_%.txt: $(HANDOFF_STEM)_%.sdc $(HANDOFF_SOURCE).v $(HANDOFF_SOURCE).spef tests/handoff/sdc_slacks.tcl
	$(call handoff_sta_slacks,$*)

handoff-sdc-check: $(call handoff_sdc_files,func) $(call handoff_sdc_files,shift)
	python3 tests/handoff/sdc_compare.py --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --helper $(HANDOFF_SDC_HELPER) \
	  --mode func $(call handoff_sdc_files,func) --mode shift $(call handoff_sdc_files,shift)

# Fault cases, which the check must fail on the expected figures alone: damaged copies of the functional SDC
HANDOFF_SDC_FAULTS := shifted dropped sourced
$(HANDOFF_CHECK_DIR)/$(DESIGN_NAME)_func_%.sdc: $(HANDOFF_STEM)_func.sdc tests/cases/handoff_sdc_faults.py
	@mkdir -p $(@D)
	@python3 tests/cases/handoff_sdc_faults.py write $* $< $@ --helper $(HANDOFF_SDC_HELPER)

$(HANDOFF_CHECK_DIR)/sdc_fault_%.txt: $(HANDOFF_CHECK_DIR)/$(DESIGN_NAME)_func_%.sdc $(HANDOFF_SOURCE).v $(HANDOFF_SOURCE).spef \
  tests/handoff/sdc_slacks.tcl
	$(call handoff_sta_slacks,func)

handoff-sdc-check-fault: $(HANDOFF_CHECK_DIR)/sdc_flow_func.txt \
  $(foreach fault,$(HANDOFF_SDC_FAULTS),$(HANDOFF_CHECK_DIR)/$(DESIGN_NAME)_func_$(fault).sdc $(HANDOFF_CHECK_DIR)/sdc_fault_$(fault).txt)
	@status=0; for fault in $(HANDOFF_SDC_FAULTS); do \
	  python3 tests/cases/handoff_sdc_faults.py judge $$fault -- python3 tests/handoff/sdc_compare.py \
	    --tolerance $(HANDOFF_SDC_TOLERANCE_PS) --helper $(HANDOFF_SDC_HELPER) --mode func \
	    $(HANDOFF_CHECK_DIR)/$(DESIGN_NAME)_func_$$fault.sdc $(HANDOFF_CHECK_DIR)/sdc_flow_func.txt $(HANDOFF_CHECK_DIR)/sdc_fault_$$fault.txt \
	    || status=1; done; exit $$status
