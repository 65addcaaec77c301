# Floorplan check fault case

read_db $::env(FLOW_DIR)/place/$::env(DESIGN_NAME).odb
set block [ord::get_db_block]

# Turn the first SRAM
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts "fault: turning [$inst getName] to R90"
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    break
  }
}

# Move req_in_valid to the east edge
set die [$block getDieArea]
set bpin [lindex [[$block findBTerm req_in_valid] getBPins] 0]
set layer [[lindex [$bpin getBoxes] 0] getTechLayer]
odb::dbBox_destroy [lindex [$bpin getBoxes] 0]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 400}] $y [$die xMax] [expr {$y + 32}]
puts "fault: moving req_in_valid to the east edge"

# Bypass the scan_out gate of chain 5: its port buffer takes the chain's last flop
set gate [$block findInst scan_out_gate_5]
set chain_net [[$gate findITerm A] getNet]
set gated_net [[$gate findITerm Y] getNet]
foreach iterm [$gated_net getITerms] {
  if {[$iterm isInputSignal]} {
    $iterm disconnect
    $iterm connect $chain_net
  }
}
puts "fault: scan_out\[5\] bypasses [$gate getName]"

# Remove the spare groups of the east quarter of the core
set core [$block getCoreArea]
set east [expr {[$core xMax] - [$core dx] / 4}]
set removed {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && [lindex [$inst getLocation] 0] > $east} {
    dict set removed $group 1
  }
}
foreach group [dict keys $removed] {
  [$block findNet spare_${group}_low] setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> group] && [dict exists $removed $group]} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
  }
}
puts "fault: removed the [dict size $removed] spare groups of the east quarter"

write_db $::env(CHECK_DB)
