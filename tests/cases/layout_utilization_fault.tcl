# Utilization fault case

source [file dirname [file normalize [info script]]]/../layout/common.tcl

# Add unplaced cells to a block until it reaches a utilization, in percent
proc fill_to {block master target} {
  set used 0.0
  foreach inst [$block getInsts] {
    if {[cell_kind [$inst getMaster]] ne "filler"} {
      set used [expr {$used + [master_area $block [$inst getMaster]]}]
    }
  }
  set missing [expr {$target / 100.0 * [core_area $block] - $used}]
  set count [expr {max(0, int(ceil($missing / [master_area $block $master])))}]
  for {set index 0} {$index < $count} {incr index} {
    odb::dbInst_create $block $master fault_fill$index
  }
  puts "fault: added $count [$master getName] to [$block getName]"
}

# Raise the starting utilization to 55%
set block [open_block $::env(FLOORPLAN_ODB) "floorplan database"]
set db [[$block getChip] getDb]
fill_to $block [$db findMaster BUFx12f_ASAP7_75t_R] 55.0
odb::write_db $db $::env(FAULT_FLOORPLAN_ODB)

# Raise the final utilization to 75%
read_db $::env(FINAL_ODB)
fill_to [ord::get_db_block] [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R] 75.0
write_db $::env(FAULT_ODB)
