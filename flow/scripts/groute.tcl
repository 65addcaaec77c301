# Global routing
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/hold_classes.tcl
load_stage_corners resize
set_dont_use $::env(PLACE_DONT_USE)
free_scan_enable

# Route signals on M2 to M7 and clocks on M4 to M7; M8 and M9 carry only the grid
lassign $::env(FP_SIGNAL_LAYERS) bottom top
lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_macro_extension 2
global_route -guide_file $::env(STAGE_DIR)/route.guide -congestion_iterations 50 \
  -congestion_report_file $::env(STAGE_DIR)/congestion.rpt -verbose

# Repair with global-route parasitics
estimate_parasitics -global_routing
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_timing -setup -setup_margin $::env(RESIZE_SETUP_MARGIN) -repair_tns 100
repair_hold_by_class $::env(HOLD_MARGIN_CORE) $::env(HOLD_MARGIN_EDGE) $::env(RESIZE_MAX_HOLD_PERCENT)

# Legalize the repairs and route their nets again
global_route -start_incremental
detailed_placement
global_route -end_incremental -guide_file $::env(STAGE_DIR)/route.guide \
  -congestion_report_file $::env(STAGE_DIR)/congestion_incremental.rpt

# Swap threshold flavours on what legalization and rerouting took back
# Legalizing the repairs lost up to 28 ps of setup. A flavour swap keeps every footprint, so no cell or route moves.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(RESIZE_SETUP_MARGIN) -repair_tns 100 -sequence vt_swap -match_cell_footprint \
  -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down

# Repair slew and hold again on the legalized, rerouted layout, and legalize that second, small round
# In the third run hold lost 6.7 ps in the legalization above and the faster flavours, and 8.5 ps more from here
# to the extracted layout; the slew of one AOI221x1 net rose above the repair's aim after the first round.
estimate_parasitics -global_routing
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)
repair_hold_by_class $::env(HOLD_MARGIN_CORE) $::env(HOLD_MARGIN_EDGE) $::env(RESIZE_MAX_HOLD_PERCENT)
global_route -start_incremental
detailed_placement
global_route -end_incremental -guide_file $::env(STAGE_DIR)/route.guide \
  -congestion_report_file $::env(STAGE_DIR)/congestion_incremental2.rpt
estimate_parasitics -global_routing

# Repair antennas; the kit's LEF has no antenna rules, so this is expected to find nothing
repair_antennas -iterations 3
check_antennas -report_file $::env(STAGE_DIR)/antenna.rpt
check_placement -verbose
global_connect

report_hold_buffers $::env(STAGE_DIR)/hold_buffers.rpt
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb

# Report in functional mode
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -global_routing -spef_file $::env(STAGE_DIR)/estimate.spef
source [file dirname [info script]]/report_corners.tcl

