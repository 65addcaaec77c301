# Fault case: an SS model written with the driving cell and load of func.sdc

source [file dirname [file normalize [info script]]]/../../flow/scripts/common.tcl
set stem $::env(HANDOFF_FROM)/$::env(DESIGN_NAME)

# Open the final layout at SS
read_timing_views
read_db $stem.odb
read_spef $stem.spef

# Read func.sdc whole, then add the input transition, which the driving cell overrides
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
set_input_transition $::env(HANDOFF_TRANSITION_PS) [all_inputs]

# Write the model
write_timing_model -library_name $::env(DESIGN_NAME)_ss $::env(FAULT_MODEL)
puts "fault: wrote $::env(FAULT_MODEL)"
