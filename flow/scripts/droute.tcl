# Detailed routing
source [file dirname [info script]]/common.tcl
read_db $::env(FLOW_DIR)/groute/$::env(DESIGN_NAME).odb
read_guides $::env(FLOW_DIR)/groute/route.guide

lassign $::env(FP_SIGNAL_LAYERS) bottom top
lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
detailed_route -output_drc $::env(STAGE_DIR)/drc.rpt -output_maze $::env(STAGE_DIR)/maze.log \
  -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1

# Stop on any violation left
set violations [detailed_route_num_drvs]
utl::report "Detailed route: $violations violations"
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
if {$violations > 0} {
  utl::error FLW 60 "detailed routing left $violations violations, see drc.rpt"
}
