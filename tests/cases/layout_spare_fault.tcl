# Spare cells fault case

source [file dirname [file normalize [info script]]]/../layout/common.tcl
read_db $::env(FINAL_ODB)
set block [ord::get_db_block]

# Use the NAND2 of group 3 in the logic: its output drives the first spare flop's D pin
set nand [$block findInst spare_3_nand1]
$nand setDoNotTouch 0
set net [odb::dbNet_create $block spare_fault_net]
[$nand findITerm Y] connect $net
set flop [$block findInst spare_0_flop]
[[$flop findITerm D] getNet] setDoNotTouch 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect $net
puts "fault: spare_3_nand1 drives spare_0_flop/D"

# Remove group 7
[$block findNet spare_7_low] setDoNotTouch 0
foreach inst [$block getInsts] {
  if {[string match spare_7_* [$inst getName]]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "fault: removed spare group 7"
write_db $::env(FAULT_ODB)
