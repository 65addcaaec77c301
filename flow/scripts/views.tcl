# Abstract and timing model for the chip level
source [file dirname [info script]]/common.tcl
set corner $::env(VIEW_CORNER)
set stem $::env(HANDOFF_FROM)/$::env(DESIGN_NAME)

# Read one corner only, with the typical SRAM views
# With several corners loaded, the fast model takes slow clock-to-output times.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env([string toupper $corner]_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# Open the final layout
read_db $stem.odb
read_spef $stem.spef

# Read the functional constraints without their driving cell and output load
# write_timing_model counts a driving cell on the clock pins into every arc, and the load a second time into the
# clock-to-output tables. Neither can be undone once read, so both commands are skipped while the file is read.
set ::clock_tree_built 1
foreach command {set_driving_cell set_load} {
  rename $command sdc_$command
  proc $command {args} {}
}
read_constraints $::env(SDC_FUNC)
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename sdc_$command $command
}
set_input_transition $::env(HANDOFF_TRANSITION_PS) [all_inputs]

# Write the model, and the abstract with the slow corner
write_timing_model -library_name $::env(DESIGN_NAME)_$corner $::env(STAGE_DIR)/$::env(DESIGN_NAME)_$corner.lib
if {$corner eq "ss"} {
  write_abstract_lef -bloat_occupied_layers $::env(STAGE_DIR)/$::env(DESIGN_NAME).lef
}
