# SLVT share fault case

source [file dirname [file normalize [info script]]]/../layout/common.tcl
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# Count the cells and the SLVT ones
set cells {}
set slvt 0
foreach inst [$block getInsts] {
  if {[cell_kind [$inst getMaster]] ne "cell"} continue
  lappend cells $inst
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}

# Swap RVT and LVT cells for their SLVT twins until 40% of the cells are SLVT
set target [expr {int(0.4 * [llength $cells])}]
foreach inst $cells {
  if {$slvt >= $target} break
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_(R|L)$} $name -> stem] || [$inst isDoNotTouch]} continue
  set twin [$db findMaster ${stem}_SL]
  if {$twin eq "NULL"} continue
  $inst swapMaster $twin
  incr slvt
}
puts "fault: $slvt of [llength $cells] cells are SLVT"
write_db $::env(FAULT_ODB)
