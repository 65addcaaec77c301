# Abstract and timing model for the chip level
source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/final/$::env(DESIGN_NAME).odb
read_spef $::env(FLOW_DIR)/final/$::env(DESIGN_NAME).spef
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)

# Drive the inputs by a transition in place of the SDC's driving cell, which write_timing_model would count into every arc
set_input_transition 10 [all_inputs]

# Write one corner a session; with both loaded the fast model takes slow clock-to-output times
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(STAGE_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN_NAME).lef
}
