# ECO 1 on the routed 1.0 database
set ::eco_start [clock milliseconds]
set eco_dir [file normalize [file dirname [info script]]]
set flow_scripts [file normalize $eco_dir/../flow/scripts]
source $flow_scripts/common.tcl
source $flow_scripts/corners.tcl
read_corner_views
read_db $::env(ECO1_FROM)/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(SETRC_TCL)
set block [ord::get_db_block]
set stem $::env(STAGE_DIR)/$::env(DESIGN_NAME)

# Note each cell's master, place and status, and each net's pins
proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  lappend pins {*}[lmap bterm [$net getBTerms] {list port [$bterm getName]}]
  return [lsort $pins]
}
proc is_filler {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_SPACER"}]
}
set cells_before {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} continue
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set nets_before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set nets_before [$net getName] [net_pins $net]
}

# Note the cells that had no load before the change, such as the tree's dummy loads
proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [is_filler $inst]} {
    return 0
  }
  if {[regexp {^(SDF|DFF|ICG|TAP)} [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net ne "NULL" && ([$net getITermCount] > 1 || [$net getBTermCount] > 0)} {
      return 0
    }
  }
  return 1
}
set dead_before {}
foreach inst [$block getInsts] {
  if {[is_dead $inst]} {
    dict set dead_before [$inst getName] 1
  }
}
utl::report "ECO 1: [dict size $cells_before] cells, [dict size $dead_before] of them without a load"

# Take out the fill, which the new cells need room in, noting each filler to put it back where no new cell lands
set fillers {}
foreach inst [$block getInsts] {
  if {[is_filler $inst]} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [$inst getLocation] \
      [$inst getPlacementStatus] [$inst getSourceType]]
  }
}
remove_fillers

# Start incremental global routing on the routed layout
lassign $::env(FP_SIGNAL_LAYERS) bottom top
lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Apply the functional patch
# Its cells compute, from registers of the 1.0 layout, where the new register inputs differ from the old ones, and an
# XOR in front of each changed input flips it there. New nets are made as the patch first names them.
proc find_cell {name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    # Names read from Verilog keep their bus brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
proc patch_net {reference} {
  set block [ord::get_db_block]
  lassign $reference kind name pin
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    register {
      set inst [find_cell $name]
      if {$inst eq "NULL" || [set net [[$inst findITerm $pin] getNet]] eq "NULL"} {
        utl::error FLW 101 "the patch reads $name/$pin, which the database does not have"
      }
      return $net
    }
    port {
      # Take the port's buffer output, where the core logic reads it
      set net [[$block findBTerm $name] getNet]
      set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
      if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getInst] getMaster] getName]]} {
        set net [[[lindex $loads 0] getInst] findITerm Y] getNet]
      }
      return $net
    }
  }
  utl::error FLW 102 "the patch names a net of unknown kind: $reference"
}
proc patch_cell {name master_name pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 103 "no master $master_name for $name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach entry $pins {
    lassign $entry pin reference
    [$inst findITerm $pin] connect [patch_net $reference]
  }
  utl::report "ECO 1: added $name ($master_name)"
  return $inst
}
proc patch_xor {name master_name end_name end_pin difference} {
  set block [ord::get_db_block]
  set end [find_cell $end_name]
  if {$end eq "NULL"} {
    utl::error FLW 104 "the patch ends on $end_name, which the database does not have"
  }
  set iterm [$end findITerm $end_pin]
  set old [$iterm getNet]
  set output "${name}_out"
  set inst [patch_cell $name $master_name [list [list A [list register $end_name $end_pin]] [list B $difference] \
    [list Y [list new $output]]]]
  $iterm disconnect
  $iterm connect [$block findNet $output]
  utl::report "ECO 1: $end_name/$end_pin now reads [$old getName] through $name"
}
source $::env(ECO1_PATCH)

# Remove the cells that the patch left without a load
set removed {}
while {1} {
  set dead {}
  foreach inst [$block getInsts] {
    if {![dict exists $dead_before [$inst getName]] && [is_dead $inst]} {
      lappend dead $inst
    }
  }
  if {![llength $dead]} break
  foreach inst $dead {
    set outputs [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getNet] : [continue]}}]
    lappend removed [$inst getName]
    utl::report "ECO 1: removed [$inst getName] ([[$inst getMaster] getName])"
    odb::dbInst_destroy $inst
    foreach net $outputs {
      if {$net ne "NULL" && [$net getITermCount] == 0 && [$net getBTermCount] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
}

# Walk the scan enable's buffer tree
set scan_enable_nets {}
set queue [list [[$block findBTerm $::env(SCAN_ENABLE)] getNet]]
while {[llength $queue]} {
  set queue [lassign $queue net]
  lappend scan_enable_nets $net
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
}

# Note where each net of the tree has its pins
proc pin_places {net} {
  set places {}
  foreach iterm [$net getITerms] {
    lappend places [[$iterm getInst] getLocation]
  }
  return $places
}
set enable_places {}
foreach net $scan_enable_nets {
  dict set enable_places $net [pin_places $net]
}

# Gate each scan output with the scan enable
# The gate sits at the port's buffer and takes the enable from the net of the tree with a pin nearest to it, at most
# ECO1_ENABLE_GATES gates a net, so that no net of the tree grows much.
set gate_master [[ord::get_db] findMaster $::env(ECO1_SCAN_OUT_GATE)]
set gates_on {}
for {set chain 0} {$chain < $::env(ECO1_SCAN_CHAINS)} {incr chain} {
  set port [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set buffer [lindex [lmap iterm [$port_net getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]}}] 0]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} {
    utl::error FLW 105 "scan_out\[$chain\] has no port buffer"
  }
  set buffer_input [$buffer findITerm A]
  set chain_net [$buffer_input getNet]
  lassign [$buffer getLocation] x y

  set best ""
  set best_distance inf
  dict for {net places} $enable_places {
    if {[dict exists $gates_on $net] && [dict get $gates_on $net] >= $::env(ECO1_ENABLE_GATES)} continue
    if {[$net getITermCount] >= $::env(ECO1_ENABLE_FANOUT)} continue
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 106 "no net of the scan enable's tree has room for another gate"
  }
  dict incr gates_on $best

  set gate [odb::dbInst_create $block $gate_master "eco1_scan_out_gate_$chain"]
  set gate_net [odb::dbNet_create $block "eco1_scan_out_$chain"]
  [$gate findITerm A] connect $chain_net
  [$gate findITerm B] connect $best
  [$gate findITerm Y] connect $gate_net
  $buffer_input disconnect
  $buffer_input connect $gate_net
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  utl::report [format "ECO 1: scan_out\[%d\] gated by [$gate getName] with %s, %.1f um from its nearest pin" \
    $chain [$best getName] [to_um $best_distance]]
}

# Place each patch cell at the middle of its drivers and loads, once those are placed
set unplaced [lmap inst [$block getInsts] {expr {[$inst isPlaced] ? [continue] : $inst}}]
while {[llength $unplaced]} {
  set waiting {}
  foreach inst $unplaced {
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
        if {[$iterm isInputSignal] != [$other isOutputSignal]} continue
        lassign [$neighbour getLocation] neighbour_x neighbour_y
        lappend xs $neighbour_x
        lappend ys $neighbour_y
      }
    }
    if {![llength $xs]} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
      [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
  }
  if {[llength $waiting] == [llength $unplaced]} {
    utl::error FLW 107 "[llength $waiting] new cells connect to no placed cell"
  }
  set unplaced $waiting
}

# Legalize the new cells with every old cell locked
dict for {name entry} $cells_before {
  [$block findInst $name] setPlacementStatus LOCKED
}
detailed_placement
dict for {name entry} $cells_before {
  [$block findInst $name] setPlacementStatus [lindex $entry 2]
}
check_placement -verbose

# List the changed cells and nets
set report [open $::env(STAGE_DIR)/changes.rpt w]
set counts {added 0 removed 0 resized 0 moved 0 rerouted 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[is_filler $inst]} continue
  if {![dict exists $cells_before $name]} {
    puts $report "added $name [[$inst getMaster] getName]"
    dict incr counts added
    continue
  }
  lassign [dict get $cells_before $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    puts $report "resized $name $master [[$inst getMaster] getName]"
    dict incr counts resized
  }
  if {[$inst getLocation] ne $location} {
    puts $report "moved $name $location [$inst getLocation]"
    dict incr counts moved
  }
}
foreach name $removed {
  puts $report "removed $name [lindex [dict get $cells_before $name] 0]"
  dict incr counts removed
}

# Reroute each net whose pins changed
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $nets_before $name] && [dict get $nets_before $name] eq [net_pins $net]} continue
  lappend rerouted $net
  puts $report "rerouted $name"
  dict incr counts rerouted
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
dict for {name pins} $nets_before {
  if {[$block findNet $name] eq "NULL"} {
    puts $report "deleted net $name"
  }
}
if {[dict get $counts moved]} {
  utl::error FLW 108 "[dict get $counts moved] cells of the 1.0 layout moved"
}
global_route -end_incremental

# Hold every other routed net as it is
# The router routes no special net and takes its special wires as fixed shapes, but it ignores and then drops the
# regular wires of a special net. For the routing each net that keeps its wires therefore becomes special, with its
# wires copied shape by shape into a special wire, and a copy of the regular wires is kept to put back afterwards.
# Without this the router visits and repairs the whole layout, which took 46 minutes for its first pass at four threads.
set reroute_names {}
foreach net $rerouted {
  dict set reroute_names [$net getName] 1
}
# A net whose wires on the lower layers cross a new cell's site would block that cell's pins, so it is released and
# routed again with the changed nets.
set new_areas {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![is_filler $inst]} {
    set box [$inst getBBox]
    lappend new_areas [list [expr {[$box xMin] - $::env(ECO1_CLEARANCE)}] [expr {[$box yMin] - $::env(ECO1_CLEARANCE)}] \
      [expr {[$box xMax] + $::env(ECO1_CLEARANCE)}] [expr {[$box yMax] + $::env(ECO1_CLEARANCE)}]]
  }
}
set area_bins {}
foreach area $new_areas {
  lassign $area x_min y_min x_max y_max
  for {set bin_x [expr {$x_min / 10000}]} {$bin_x <= $x_max / 10000} {incr bin_x} {
    for {set bin_y [expr {$y_min / 10000}]} {$bin_y <= $y_max / 10000} {incr bin_y} {
      dict lappend area_bins "$bin_x,$bin_y" $area
    }
  }
}
proc crosses_new_cell {bins x_min y_min x_max y_max} {
  for {set bin_x [expr {$x_min / 10000}]} {$bin_x <= $x_max / 10000} {incr bin_x} {
    for {set bin_y [expr {$y_min / 10000}]} {$bin_y <= $y_max / 10000} {incr bin_y} {
      if {![dict exists $bins "$bin_x,$bin_y"]} continue
      foreach area [dict get $bins "$bin_x,$bin_y"] {
        lassign $area area_x_min area_y_min area_x_max area_y_max
        if {$x_min < $area_x_max && $area_x_min < $x_max && $y_min < $area_y_max && $area_y_min < $y_max} {
          return 1
        }
      }
    }
  }
  return 0
}

source $eco_dir/eco1_lib.tcl

# Route the changed nets and those released from crossing a new cell; every other net is held
route_round 1
close $report

# Hand the routed layout to the sessions that check it, route again where the check asks, and finish it
# (eco1_round.tcl, each an OpenROAD session of its own, run by eco1_rounds.sh)
set new_cells {}
foreach inst [$block getInsts] {
  if {![dict exists $cells_before [$inst getName]] && ![is_filler $inst]} {
    lappend new_cells [$inst getName]
  }
}
set offenders {}
set blocks {}
set obstacles {}
write_db $::env(STAGE_DIR)/round_1.odb
write_state $::env(STAGE_DIR)/state_1.tcl
eco_note "round 1 written, [llength $new_cells] new cells"
