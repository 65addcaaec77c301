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

write_db $::env(CHECK_DB)
