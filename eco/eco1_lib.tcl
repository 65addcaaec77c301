# ECO 1: the procedures that its OpenROAD sessions share (eco1.tcl, eco1_round.tcl)
set block [ord::get_db_block]

# Time into the session, for the notes that show where a session spends it
if {![info exists ::eco_start]} {
  set ::eco_start [clock milliseconds]
}
proc eco_note {text} {
  utl::report "ECO 1: $text ([expr {([clock milliseconds] - $::eco_start) / 1000}] s into the session)"
}

# Boxes sorted into square bins, to find quickly whether a box overlaps any of them
set bin_size 10000
proc bins_add {bins_name x_min y_min x_max y_max} {
  upvar 1 $bins_name bins
  global bin_size
  for {set bin_x [expr {$x_min / $bin_size}]} {$bin_x <= $x_max / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y_min / $bin_size}]} {$bin_y <= $y_max / $bin_size} {incr bin_y} {
      dict lappend bins "$bin_x,$bin_y" [list $x_min $y_min $x_max $y_max]
    }
  }
}
proc bins_overlap {bins x_min y_min x_max y_max} {
  global bin_size
  for {set bin_x [expr {$x_min / $bin_size}]} {$bin_x <= $x_max / $bin_size} {incr bin_x} {
    for {set bin_y [expr {$y_min / $bin_size}]} {$bin_y <= $y_max / $bin_size} {incr bin_y} {
      if {![dict exists $bins "$bin_x,$bin_y"]} continue
      foreach box [dict get $bins "$bin_x,$bin_y"] {
        lassign $box box_x_min box_y_min box_x_max box_y_max
        if {$x_min <= $box_x_max && $box_x_min <= $x_max && $y_min <= $box_y_max && $box_y_min <= $y_max} {
          return 1
        }
      }
    }
  }
  return 0
}

# Whether a net's wires come into binned boxes
# The box around the net's wires is tried first, and the wires' shapes only where it overlaps, which spares testing
# the shapes of most nets. (An earlier form tried the box of the net's pins widened by ten gcells, on the belief that a
# wire strays no further from its pins: on the third release build a held net ran 13 um below its pins on M6, was set
# aside, and a routed clock net was laid over it.)
proc net_near {net bins} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  lassign [wire_box $wire] x_min y_min x_max y_max
  if {$x_min > $x_max || ![bins_overlap $bins $x_min $y_min $x_max $y_max]} {
    return 0
  }
  foreach shape [wire_shapes $wire] {
    if {[bins_overlap $bins {*}[lindex $shape 1]]} {
      return 1
    }
  }
  return 0
}

set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]

# List the shapes of a net's wires, as {via VIA X Y} or {wire LAYER X1 Y1 X2 Y2} with the routing level
proc wire_shapes {wire} {
  global path path_shape
  set shapes {}
  set paths [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set box [$shape getBox]
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        lappend shapes [list [[$via getBottomLayer] getRoutingLevel] $corners via $via {*}[$shape getViaXY]]
      } else {
        lappend shapes [list [[$shape getTechLayer] getRoutingLevel] $corners wire [$shape getTechLayer] {*}$corners]
      }
    }
  }
  odb::delete_dbWirePathItr $paths
  return $shapes
}

# The box around every shape of a net's wires, {x_min y_min x_max y_max}, empty (x_min > x_max) for a wire without shapes
proc wire_box {wire} {
  global path path_shape
  set x_min 2147483647
  set y_min 2147483647
  set x_max -2147483647
  set y_max -2147483647
  set paths [odb::new_dbWirePathItr]
  odb::dbWirePathItr_begin $paths $wire
  while {[odb::dbWirePathItr_getNextPath $paths $path]} {
    while {[odb::dbWirePathItr_getNextShape $paths $path_shape]} {
      set box [[odb::dbWirePathShape_shape_get $path_shape] getBox]
      set x_min [expr {min($x_min, [$box xMin])}]
      set y_min [expr {min($y_min, [$box yMin])}]
      set x_max [expr {max($x_max, [$box xMax])}]
      set y_max [expr {max($y_max, [$box yMax])}]
    }
  }
  odb::delete_dbWirePathItr $paths
  return [list $x_min $y_min $x_max $y_max]
}

# Release a held net: its wires go, and it is routed again
proc release_net {net reason} {
  global reroute_names report counts
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  dict set reroute_names [$net getName] 1
  puts $report "rerouted [$net getName] ($reason)"
  dict incr counts rerouted
}

# Give a released net guides along its old wires
# The 1.0 guides that a held net kept do not serve: the router stops on them (DRT-0218, pins not covered). The new
# guides are the gcells of each old wire and via, and of each pin, widened by one gcell on every side, so that the
# router can move the net off the new wire it came too near, and they connect every pin as the old wires did.
set grid_x [[$block getGCellGrid] getGridX]
set grid_y [[$block getGCellGrid] getGridY]
if {[llength $grid_x] < 2 || [llength $grid_y] < 2} {
  utl::error FLW 121 "the block has no gcell grid to lay guides on"
}
set gcell_x [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]
set gcell_y [expr {[lindex $grid_y 1] - [lindex $grid_y 0]}]
set origin_x [lindex $grid_x 0]
set origin_y [lindex $grid_y 0]
proc corridor_box {x_min y_min x_max y_max} {
  global gcell_x gcell_y origin_x origin_y
  set die [[ord::get_db_block] getDieArea]
  set x_min [expr {max([$die xMin], $origin_x + (($x_min - $origin_x) / $gcell_x - 1) * $gcell_x)}]
  set y_min [expr {max([$die yMin], $origin_y + (($y_min - $origin_y) / $gcell_y - 1) * $gcell_y)}]
  set x_max [expr {min([$die xMax], $origin_x + (($x_max - 1 - $origin_x) / $gcell_x + 2) * $gcell_x)}]
  set y_max [expr {min([$die yMax], $origin_y + (($y_max - 1 - $origin_y) / $gcell_y + 2) * $gcell_y)}]
  return [list $x_min $y_min $x_max $y_max]
}
proc corridor_guides {net shapes} {
  set tech [ord::get_db_tech]
  set pin_layers [lmap name {M1 M2 M3} {$tech findLayer $name}]
  set boxes {}
  foreach shape $shapes {
    set corners [lindex $shape 1]
    if {[lindex $shape 2] eq "via"} {
      set via [lindex $shape 3]
      foreach layer [list [$via getBottomLayer] [$via getTopLayer]] {
        dict set boxes [list $layer {*}[corridor_box {*}$corners]] 1
      }
    } else {
      dict set boxes [list [lindex $shape 3] {*}[corridor_box {*}$corners]] 1
    }
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    foreach layer $pin_layers {
      dict set boxes [list $layer {*}[corridor_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] 1
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set boxes [list [$box getTechLayer] {*}[corridor_box [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] 1
      }
    }
  }
  if {[llength [$net getGuides]]} {
    utl::error FLW 119 "[$net getName] has guides already"
  }
  foreach entry [dict keys $boxes] {
    set layer [lindex $entry 0]
    set rect [odb::new_Rect {*}[lrange $entry 1 end]]
    odb::dbGuide_create $net $layer $layer $rect 0
    odb::delete_Rect $rect
  }
  $net getGuides
}

# Obstacles at the markers of earlier checks, for the routed nets to keep clear of
# The router keeps corner spacing and end-of-line keep-outs among the nets that it routes, but not against the held
# nets' wires, which it reads as fixed shapes. A marker between a routed net and a held one therefore becomes a
# routing obstruction on the marker's layer over the marker's box, at least ECO1_OBSTACLE_MIN on a side: the router
# keeps its ordinary spacing to an obstruction, so the routed net moves off that spot, and the held net stays as it is.
# The obstructions are only for the routing: they are taken out before the layout is written.
proc add_obstacles {} {
  global block obstacles
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set least $::env(ECO1_OBSTACLE_MIN)
  set made {}
  foreach entry $obstacles {
    lassign $entry layer_name x_min y_min x_max y_max names at_pin
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
      utl::error FLW 126 "an obstacle names no layer: $entry"
    }
    set box {}
    foreach {low high} [list $x_min $x_max $y_min $y_max] {
      set low [expr {round($low * $dbu)}]
      set high [expr {round($high * $dbu)}]
      if {$high - $low < $least} {
        set middle [expr {($low + $high) / 2}]
        set low [expr {$middle - $least / 2}]
        set high [expr {$low + $least}]
      }
      lappend box $low $high
    }
    lassign $box x_low x_high y_low y_high
    lappend made [odb::dbObstruction_create $block $layer $x_low $y_low $x_high $y_high]
  }
  return $made
}
proc remove_obstacles {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}

# Hold the nets that keep their wires, route the others, and put the held wires back
# Only the nets whose wires come near the routed nets' guides are held as fixed shapes: within ECO1_HOLD_GCELLS gcells
# of a guide, which is further than the router's work areas reach beyond the guides. The wires of every other net are
# set aside for the routing, with the net's guides, so that the router neither loads nor routes them, and put back
# after it. The check after each round reads the whole layout again, so a wire that came near a far net would show.
proc route_round {round {end_iteration ""}} {
  global block reroute_names area_bins gcell_x gcell_y
  eco_note "round $round starts"

  # In the first round, release each net whose wires on the lower layers cross a new cell's site
  set released 0
  if {$round == 1} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute_names [$net getName]]} continue
      if {![net_near $net $area_bins]} continue
      foreach shape [wire_shapes [$net getWire]] {
        if {[lindex $shape 0] <= $::env(ECO1_CLEAR_LEVELS) && [crosses_new_cell $area_bins {*}[lindex $shape 1]]} {
          release_net $net "crossed a new cell"
          incr released
          break
        }
      }
    }
  }

  # The reach of the routing: every guide of a net to route, widened
  set margin_x [expr {$::env(ECO1_HOLD_GCELLS) * $gcell_x}]
  set margin_y [expr {$::env(ECO1_HOLD_GCELLS) * $gcell_y}]
  set reach {}
  set guides 0
  dict for {name flag} $reroute_names {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      bins_add reach [expr {[$box xMin] - $margin_x}] [expr {[$box yMin] - $margin_y}] \
        [expr {[$box xMax] + $margin_x}] [expr {[$box yMax] + $margin_y}]
      incr guides
    }
  }
  if {!$guides} {
    utl::error FLW 125 "the nets to route in round $round have no guides"
  }

  set held {}
  set held_wires {}
  set held_shapes 0
  set aside {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $reroute_names [$net getName]]} continue
    set copy [odb::dbWire_create $block]
    $copy append [$net getWire]
    dict set held_wires $net $copy
    if {![net_near $net $reach]} {
      odb::dbWire_destroy [$net getWire]
      $net clearGuides
      lappend aside $net
      continue
    }
    set shapes [wire_shapes [$net getWire]]
    set special [odb::dbSWire_create $net ROUTED]
    foreach shape $shapes {
      odb::dbSBox_create $special {*}[lrange $shape 3 end] NONE
    }
    incr held_shapes [llength $shapes]
    $net setSpecial
    $net clearGuides
    lappend held $net
  }
  eco_note "round $round routes [dict size $reroute_names] nets, $released of them released from crossing a new cell,\
 [llength $held] held with $held_shapes shapes near them, the wires of [llength $aside] set aside"

  # Pin access: computed afresh in the first round, kept from it in later ones
  # In the first round the stored access is cleared, so that the router computes it for old and new cells alike: it
  # crashes when it writes back access points for a mix of stored ones and new cells without any, and also when every
  # cell has stored ones and it computes them again. It stores access for every cell in that round, so later rounds
  # route with it as stored (-no_pin_access), unless a cell with a signal pin lacks it.
  set masters {}
  set without 0
  foreach inst [$block getInsts] {
    if {[$inst getPinAccessIdx] >= 16} {
      utl::error FLW 113 "[$inst getName] has pin access index [$inst getPinAccessIdx], past the slots cleared here"
    }
    dict set masters [[$inst getMaster] getName] [$inst getMaster]
    if {$round > 1 && [$inst getPinAccessIdx] < 0} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {SIGNAL CLOCK} && [$iterm getNet] ne "NULL"} {
          incr without
          break
        }
      }
    }
  }
  set access_args {}
  if {$round == 1 || $without > 0} {
    foreach inst [$block getInsts] {
      $inst setPinAccessIdx -1
    }
    dict for {name master} $masters {
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          for {set index 0} {$index < 16} {incr index} {
            $mpin clearPinAccess $index
          }
        }
      }
    }
    foreach point [$block getAccessPoints] {
      odb::dbAccessPoint_destroy $point
    }
    eco_note "round $round cleared the stored pin access ($without cells with signal pins lacked it)"
  } else {
    set access_args -no_pin_access
    eco_note "round $round routes with the pin access stored in round 1"
  }

  # Route the changed nets
  # With an end iteration given, violations left are returned to the caller rather than stopping the session.
  if {$end_iteration eq ""} {
    set end_iteration $::env(DRT_END_ITERATION)
    set allowed 0
  } else {
    set allowed 1
  }
  if {[catch {
    detailed_route -output_drc $::env(STAGE_DIR)/drc_$round.rpt -droute_end_iter $end_iteration -verbose 1 \
      {*}$access_args
  } message]} {
    utl::error FLW 109 "detailed routing stopped: $message"
  }
  set violations [detailed_route_num_drvs]
  eco_note "round $round left $violations router violations"
  if {$violations > 0} {
    if {$allowed} {
      return $violations
    }
    utl::error FLW 110 "detailed routing left $violations violations, see drc_$round.rpt"
  }

  # Put the held wires back
  foreach net $held {
    foreach special [$net getSWires] {
      odb::dbSWire_destroy $special
    }
    $net clearSpecial
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [dict get $held_wires $net] attach $net
  }
  foreach net $aside {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [dict get $held_wires $net] attach $net
  }
  eco_note "wires of [llength $held] held nets and [llength $aside] nets set aside put back"
  return 0
}

# The obstacles that the router's violations in a round's report name, each {layer x_min y_min x_max y_max ...} as in
# the obstacle list; a violation names an obstruction as its source, and the obstacle lies within 0.05 um of its box
proc stuck_obstacles {round} {
  global obstacles
  set file [open $::env(STAGE_DIR)/drc_$round.rpt]
  set text [read $file]
  close $file
  set stuck {}
  foreach violation [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
    if {![string match "*obstruction*" $violation]} continue
    if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $violation -> \
        x_min y_min x_max y_max layer]} {
      utl::error FLW 128 "cannot read a violation of drc_$round.rpt: $violation"
    }
    foreach entry $obstacles {
      lassign $entry entry_layer entry_x_min entry_y_min entry_x_max entry_y_max
      if {$entry_layer eq $layer && $entry_x_min - 0.05 <= $x_max && $x_min <= $entry_x_max + 0.05 \
          && $entry_y_min - 0.05 <= $y_max && $y_min <= $entry_y_max + 0.05 && $entry ni $stuck} {
        lappend stuck $entry
      }
    }
  }
  return $stuck
}

# The held nets with a wire or via on a marker's layer within ECO1_NEIGHBOUR_SPAN_UM of the marker, other than those
# already named and the clock nets, whose wires stay as the tree was built; each marker is
# {layer x_min y_min x_max y_max}, in microns as the checker writes them
proc marker_neighbours {named_markers offenders} {
  global block reroute_names
  set dbu [$block getDbUnitsPerMicron]
  set span [expr {$::env(ECO1_NEIGHBOUR_SPAN_UM) * $dbu}]
  set near_markers {}
  foreach entry $named_markers {
    lassign $entry layer x_min y_min x_max y_max
    bins_add near_markers [expr {round($x_min * $dbu - $span)}] [expr {round($y_min * $dbu - $span)}] \
      [expr {round($x_max * $dbu + $span)}] [expr {round($y_max * $dbu + $span)}]
  }
  set layers [lsort -unique [lmap entry $named_markers {lindex $entry 0}]]
  set neighbours {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    set name [$net getName]
    if {[dict exists $reroute_names $name] || [dict exists $offenders $name] || [$net getSigType] eq "CLOCK"} continue
    if {![net_near $net $near_markers]} continue
    foreach shape [wire_shapes [$net getWire]] {
      if {[lindex $shape 2] eq "via"} {
        set via [lindex $shape 3]
        set shape_layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set shape_layers [list [[lindex $shape 3] getName]]
      }
      set on_layer 0
      foreach layer $shape_layers {
        if {$layer in $layers || "" in $layers} {
          set on_layer 1
        }
      }
      if {$on_layer && [bins_overlap $near_markers {*}[lindex $shape 1]]} {
        lappend neighbours $name
        break
      }
    }
  }
  return $neighbours
}

# Whether a marker on a layer of ECO1_PIN_LAYERS lies within ECO1_PIN_SPAN of a pin of a routed net that it names
# There the routed net's wire is the via and stub of a stored pin access point, which the later rounds keep, so an
# obstruction at the marker could not be kept clear of (the second round of the eleventh form's first run stopped with
# 13 violations at three such markers, each on M2 within 5 nm of a pin); the held net is released instead. An
# obstruction that the router still cannot keep clear of is found after the round (stuck_obstacles) and turned into a
# release in a second try of the round.
proc marker_at_pin {layer names x_min y_min x_max y_max} {
  global block reroute_names
  if {$layer ni $::env(ECO1_PIN_LAYERS)} {
    return 0
  }
  set dbu [$block getDbUnitsPerMicron]
  set span $::env(ECO1_PIN_SPAN)
  set x_min [expr {round($x_min * $dbu) - $span}]
  set y_min [expr {round($y_min * $dbu) - $span}]
  set x_max [expr {round($x_max * $dbu) + $span}]
  set y_max [expr {round($y_max * $dbu) + $span}]
  foreach name $names {
    if {![dict exists $reroute_names $name]} continue
    foreach iterm [[$block findNet $name] getITerms] {
      set box [$iterm getBBox]
      if {[$box xMin] <= $x_max && $x_min <= [$box xMax] && [$box yMin] <= $y_max && $y_min <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}

# Check around the routed nets with the router's checker, and return the held nets that its markers name
proc check_routed {round} {
  global block reroute_names report blocks
  # Box each routed net with a margin, merging boxes that overlap, so that every routed net lies inside one box
  set boxes {}
  set margin $::env(ECO1_CHECK_MARGIN)
  dict for {name flag} $reroute_names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} continue
    set net_box {}
    foreach shape [wire_shapes [$net getWire]] {
      lassign [lindex $shape 1] shape_x_min shape_y_min shape_x_max shape_y_max
      if {![llength $net_box]} {
        set net_box [list $shape_x_min $shape_y_min $shape_x_max $shape_y_max]
      }
      lassign $net_box x_min y_min x_max y_max
      set net_box [list [expr {min($x_min, $shape_x_min)}] [expr {min($y_min, $shape_y_min)}] \
        [expr {max($x_max, $shape_x_max)}] [expr {max($y_max, $shape_y_max)}]]
    }
    lassign $net_box x_min y_min x_max y_max
    lappend boxes [list [expr {$x_min - $margin}] [expr {$y_min - $margin}] [expr {$x_max + $margin}] [expr {$y_max + $margin}]]
  }
  set merged 1
  while {$merged} {
    set merged 0
    for {set first 0} {$first < [llength $boxes] && !$merged} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $boxes]} {incr second} {
        lassign [lindex $boxes $first] a_x_min a_y_min a_x_max a_y_max
        lassign [lindex $boxes $second] b_x_min b_y_min b_x_max b_y_max
        if {$a_x_min <= $b_x_max && $b_x_min <= $a_x_max && $a_y_min <= $b_y_max && $b_y_min <= $a_y_max} {
          set union [list [expr {min($a_x_min, $b_x_min)}] [expr {min($a_y_min, $b_y_min)}] \
            [expr {max($a_x_max, $b_x_max)}] [expr {max($a_y_max, $b_y_max)}]]
          set boxes [lreplace [lreplace $boxes $second $second] $first $first $union]
          set merged 1
          break
        }
      }
    }
  }

  # Set aside the wires of every net that comes nowhere near a box, which no marker on a routed net can involve
  # The session writes no layout, and its router needs far less memory so.
  set kept 0
  set stripped 0
  set check_bins {}
  foreach box $boxes {
    bins_add check_bins {*}$box
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    if {[net_near $net $check_bins]} {
      incr kept
    } else {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  eco_note "round $round check keeps the wires of $kept nets that reach into its boxes, and sets aside those of\
 $stripped"

  # Check each box with the router's checker
  # This session read the routed layout afresh, so every net is a regular net here. In the session that routed, the
  # checker sees the held nets as the router did, as fixed shapes, and misses the corner spacing between them and the
  # new wires.
  # Each box is checked in tiles of at most ECO1_CHECK_TILE on a side, overlapping by a margin, since the checker's
  # memory grows with the area it checks (43 GB for one box over most of the core). A marker half a margin or more
  # inside a tile's edge is counted, so each marker counts in some tile, and one seen in two tiles counts once.
  set tile $::env(ECO1_CHECK_TILE)
  set tiles {}
  foreach box $boxes {
    lassign $box x_min y_min x_max y_max
    for {set x $x_min} {$x < $x_max} {incr x $tile} {
      for {set y $y_min} {$y < $y_max} {incr y $tile} {
        lappend tiles [list [expr {max($x_min, $x - $margin)}] [expr {max($y_min, $y - $margin)}] \
          [expr {min($x_max, $x + $tile + $margin)}] [expr {min($y_max, $y + $tile + $margin)}]]
      }
    }
  }
  set index 0
  foreach box $tiles {
    utl::report "ECO 1: round $round check of tile $index, $box"
    drt::check_drc -box $box -output_file $::env(STAGE_DIR)/check_${round}_$index.rpt -marker_name eco1_check_$index
    incr index
  }

  # Read the markers; only those that touch a routed net count, since the rest stand in the 1.0 layout
  set markers 0
  set offenders {}
  set named_markers {}
  set blocks {}
  set seen {}
  set index 0
  foreach box $tiles {
    set check $::env(STAGE_DIR)/check_${round}_$index.rpt
    incr index
    if {![file exists $check]} {
      utl::error FLW 118 "the check after round $round wrote no $check"
    }
    set file [open $check]
    set text [read $file]
    close $file
    lassign $box box_x_min box_y_min box_x_max box_y_max
    foreach marker [lrange [split [string map {"violation type:" "\x01"} $text] "\x01"] 1 end] {
      # The checker also marks shapes cut by the box's edge, half a margin from any routed net
      if {![regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $marker -> \
          marker_x_min marker_y_min marker_x_max marker_y_max]} {
        utl::error FLW 116 "cannot read a marker of $check: $marker"
      }
      set edge [expr {$margin / 2.0 / [$block getDbUnitsPerMicron]}]
      set to_um [expr {1.0 / [$block getDbUnitsPerMicron]}]
      if {$marker_x_min - $box_x_min * $to_um < $edge || $box_x_max * $to_um - $marker_x_max < $edge \
          || $marker_y_min - $box_y_min * $to_um < $edge || $box_y_max * $to_um - $marker_y_max < $edge} continue
      set names [lmap source [regexp -all -inline {net:\S+} $marker] {string range $source 4 end}]
      set touching 0
      foreach name $names {
        if {[dict exists $reroute_names $name]} {
          set touching 1
        }
      }
      if {!$touching} continue
      set key [list [string trim [lindex [split $marker "\n"] 0]] $marker_x_min $marker_y_min $marker_x_max $marker_y_max \
        [lsort $names]]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      incr markers
      puts $report "round $round marker: [string trim [lindex [split $marker "\n"] 0]] [join $names]"
      set named 0
      foreach name $names {
        if {![dict exists $reroute_names $name]} {
          dict set offenders $name 1
          set named 1
        }
      }
      if {$named} {
        set layer ""
        regexp {on Layer (\S+)} $marker -> layer
        lappend named_markers [list $layer $marker_x_min $marker_y_min $marker_x_max $marker_y_max]
        lappend blocks [list $layer $marker_x_min $marker_y_min $marker_x_max $marker_y_max $names \
          [marker_at_pin $layer $names $marker_x_min $marker_y_min $marker_x_max $marker_y_max]]
      }
    }
  }
  utl::report "ECO 1: round $round check of [llength $boxes] boxes in [llength $tiles] tiles found $markers markers on routed nets,\
 naming [dict size $offenders] held nets"

  # When the check names fewer than ECO1_NEIGHBOUR_BELOW held nets, release their neighbours at each marker too (0: never)
  # Routed again alone, a named net tends to land on the corner of the next held net beside it, one net a round. On the
  # third release build, releasing the neighbours too (below six named nets) named more nets in the next rounds, not
  # fewer, since each neighbour could land on a held net in turn; the stage leaves it off.
  if {[dict size $offenders] > 0 && [dict size $offenders] < $::env(ECO1_NEIGHBOUR_BELOW)} {
    set neighbours [marker_neighbours $named_markers $offenders]
    foreach name $neighbours {
      dict set offenders $name 1
      puts $report "round $round neighbour: $name"
    }
    set neighbours [llength $neighbours]
    utl::report "ECO 1: round $round releases $neighbours neighbours of the named nets as well"
  }
  return $offenders
}

# Write what the next session needs: the nets routed so far, the counts, the fill to put back, the new cells, and the
# held nets that the last check named
proc write_state {file} {
  global reroute_names counts fillers new_cells offenders blocks obstacles
  set out [open $file.new w]
  foreach name {reroute_names counts fillers new_cells offenders blocks obstacles} {
    puts $out [list set $name [set $name]]
  }
  close $out
  file rename -force $file.new $file
}
