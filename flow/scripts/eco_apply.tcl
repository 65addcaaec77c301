# Apply the ECO's swaps to the routed database
source [file dirname [info script]]/common.tcl
read_db $::env(FLOW_DIR)/droute/$::env(DESIGN_NAME).odb
set block [ord::get_db_block]
set db [ord::get_db]

# Give the global router its grid, as in the ECO session
lassign $::env(FP_SIGNAL_LAYERS) bottom top
lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
global_route -start_incremental

set file [open $::env(STAGE_DIR)/swaps.txt]
set count 0
while {[gets $file line] >= 0} {
  lassign $line name master_name
  set inst [$block findInst $name]
  set master [$db findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    utl::error FLW 84 "cannot swap $name to $master_name"
  }
  $inst swapMaster $master
  incr count
}
close $file
utl::report "ECO: applied $count swaps"
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
