# Hold buffer area fault case

source [file dirname [file normalize [info script]]]/../layout/common.tcl
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# Sum the standard-cell area
set cell_area 0.0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] eq "cell"} {
    set cell_area [expr {$cell_area + [master_area $block [$inst getMaster]]}]
  }
}

# Add unconnected buffers named and sized as repair_timing's hold buffers, 15% of the cell area
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set count [expr {int(ceil(0.15 * $cell_area / [master_area $block $master]))}]
for {set index 0} {$index < $count} {incr index} {
  odb::dbInst_create $block $master hold_fault$index
}
puts "fault: added $count hold buffers"
write_db $::env(FAULT_ODB)
