# ECO 1 after its first routing round, in OpenROAD sessions of their own
# ECO1_STEP=check reads round ECO1_ROUND's layout afresh and checks around the routed nets: it hands the held nets that
# the check names, with the markers that name them, to the next round, or the layout to the finish. ECO1_STEP=route
# reads the previous round's layout and routes the nets routed so far again, holding all others: with
# ECO1_RESOLVE=obstacle (the stage's setting) around routing obstructions at the markers of every check so far, the
# named nets staying held unless a marker lies at a routed net's pin; with ECO1_RESOLVE=release the named nets are
# released and routed again with them.
# ECO1_STEP=finish fills the last round's layout, writes it and times it.
# A session of its own each time, because the router keeps its view of the design from one call to the next and does
# not see a net that was special become a regular one.
set ::eco_start [clock milliseconds]
set eco_dir [file normalize [file dirname [info script]]]
set flow_scripts [file normalize $eco_dir/../flow/scripts]
source $flow_scripts/common.tcl
source $flow_scripts/corners.tcl
set round $::env(ECO1_ROUND)
set step $::env(ECO1_STEP)
set stem $::env(STAGE_DIR)/$::env(DESIGN_NAME)
if {$step eq "finish"} {
  read_corner_views
  read_db $::env(STAGE_DIR)/round_$round.odb
  source $::env(STAGE_DIR)/state_$round.tcl
} elseif {$step eq "check"} {
  read_db $::env(STAGE_DIR)/round_$round.odb
  source $::env(STAGE_DIR)/state_$round.tcl
} elseif {$step eq "route"} {
  read_db $::env(STAGE_DIR)/round_[expr {$round - 1}].odb
  source $::env(STAGE_DIR)/state_[expr {$round - 1}].tcl
} else {
  utl::error FLW 123 "unknown ECO 1 step $step"
}
source $eco_dir/eco1_lib.tcl
eco_note "$step session of round $round has read the layout"
# A route session writes its part of the report aside, and adds it only once its round is written
if {$step eq "route"} {
  set report [open $::env(STAGE_DIR)/changes_$round.part w]
} else {
  set report [open $::env(STAGE_DIR)/changes.rpt a]
}

if {$step eq "route"} {
  if {$::env(ECO1_RESOLVE) ni {obstacle release}} {
    utl::error FLW 127 "ECO1_RESOLVE is '$::env(ECO1_RESOLVE)', not obstacle or release"
  }
  lassign $::env(FP_SIGNAL_LAYERS) bottom top
  lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top

  if {$::env(ECO1_RESOLVE) eq "obstacle"} {
    # Keep the named nets held, and route the nets routed so far again around obstructions at the markers of every
    # check so far; a held net named at a marker by a routed net's pin is released instead, with guides along its old
    # wires (marker_at_pin)
    set at_pins 0
    foreach entry $blocks {
      lassign $entry layer x_min y_min x_max y_max names at_pin
      if {!$at_pin} {
        lappend obstacles $entry
        continue
      }
      incr at_pins
      foreach name $names {
        if {[dict exists $reroute_names $name]} continue
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
          utl::error FLW 120 "$name has no wires to lay its guides along"
        }
        set shapes [wire_shapes [$net getWire]]
        release_net $net "too near a routed net's pin"
        corridor_guides $net $shapes
      }
    }
    set made [add_obstacles]
    eco_note "round $round routes around [llength $made] obstructions at the markers of the checks so far, and\
 releases the held nets of $at_pins markers at routed nets' pins"
    set violations [route_round $round $::env(ECO1_ROUND_END_ITERATION)]
    if {$violations > 0} {
      # The router could not keep clear of some obstructions: try the round again from the same layout, with the held
      # nets of those markers released instead
      set stuck [stuck_obstacles $round]
      if {![llength $stuck]} {
        utl::error FLW 110 "detailed routing left $violations violations, none at an obstruction, see drc_$round.rpt"
      }
      set retry_file $::env(STAGE_DIR)/retry_$round
      set tries [expr {[file exists $retry_file] ? [string trim [read [set f [open $retry_file]]][close $f]] : 0}]
      if {$tries >= 2} {
        utl::error FLW 129 "round $round left $violations violations at [llength $stuck] obstructions after $tries tries"
      }
      set state_file $::env(STAGE_DIR)/state_[expr {$round - 1}].tcl
      set f [open $state_file]
      set state [read $f]
      close $f
      set kept_obstacles {}
      foreach entry $obstacles {
        if {$entry ni $stuck && $entry ni $blocks} {
          lappend kept_obstacles $entry
        }
      }
      set retry_blocks {}
      foreach entry $blocks {
        lappend retry_blocks [expr {$entry in $stuck ? [lreplace $entry 6 6 1] : $entry}]
      }
      foreach entry $stuck {
        if {$entry ni $blocks} {
          lappend retry_blocks [lreplace $entry 6 6 1]
        }
      }
      set f [open $state_file.new w]
      puts $f $state
      puts $f [list set obstacles $kept_obstacles]
      puts $f [list set blocks $retry_blocks]
      close $f
      file rename -force $state_file.new $state_file
      set f [open $retry_file w]
      puts $f [expr {$tries + 1}]
      close $f
      close $report
      file delete $::env(STAGE_DIR)/changes_$round.part
      set report [open $::env(STAGE_DIR)/changes.rpt a]
      puts $report "round $round try [expr {$tries + 1}] left $violations violations at [llength $stuck] obstructions,\
 released instead: [join [lmap entry $stuck {lindex $entry 5}] {, }]"
      close $report
      eco_note "round $round left $violations violations at [llength $stuck] obstructions; the round is tried again with\
 their held nets released"
      exit
    }
    remove_obstacles $made
  } else {
    # Release the named nets with guides along their old wires, and route them with the nets routed so far
    dict for {name flag} $offenders {
      set net [$block findNet $name]
      if {$net eq "NULL" || [$net getWire] eq "NULL"} {
        utl::error FLW 120 "$name has no wires to lay its guides along"
      }
      set shapes [wire_shapes [$net getWire]]
      release_net $net "too near a new wire"
      corridor_guides $net $shapes
    }
    route_round $round
  }
  close $report
  set part [open $::env(STAGE_DIR)/changes_$round.part]
  set text [read $part]
  close $part
  set report [open $::env(STAGE_DIR)/changes.rpt a]
  puts -nonewline $report $text
  close $report
  file delete $::env(STAGE_DIR)/changes_$round.part
  set offenders {}
  write_db $::env(STAGE_DIR)/round_$round.odb
  write_state $::env(STAGE_DIR)/state_$round.tcl
  file delete $::env(STAGE_DIR)/round_[expr {$round - 1}].odb
  eco_note "round $round written"
  exit
}

# Check the round's routing
if {$step eq "check"} {
  set offenders [check_routed $round]
  eco_note "round $round checked"
  close $report
  if {[dict size $offenders] && $round >= $::env(ECO1_ROUTE_ROUNDS)} {
    utl::error FLW 115 "the check after round $round names [dict size $offenders] held nets, see changes.rpt"
  }
  write_state $::env(STAGE_DIR)/state_$round.tcl
  set out [open $::env(STAGE_DIR)/next_$round w]
  puts $out [expr {[dict size $offenders] ? "route" : "finish"}]
  close $out
  exit
}

# Finish: count, fill, write and time
dict for {key value} $counts {
  puts $report "cells_or_nets $key $value"
  utl::report "ECO 1: $key $value"
}
close $report
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(SETRC_TCL)
# Fill the empty sites and connect every supply pin
# Put back the fillers that no new cell overlaps, and fill the rest of the sites around the new cells
# filler_placement would fill over the fillers put back, so the gaps are filled here, widest filler first.
set new_boxes {}
foreach name $new_cells {
  set box [[$block findInst $name] getBBox]
  lappend new_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set gaps {}
foreach filler $fillers {
  lassign $filler name master_name orient location status source
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x y
  set x_max [expr {$x + [$master getWidth]}]
  set y_max [expr {$y + [$master getHeight]}]
  set spans [list [list $x $x_max]]
  foreach box $new_boxes {
    lassign $box box_x box_y box_x_max box_y_max
    if {$box_y >= $y_max || $y >= $box_y_max} continue
    set cut {}
    foreach span $spans {
      lassign $span from to
      if {$box_x_max <= $from || $to <= $box_x} {
        lappend cut $span
        continue
      }
      if {$from < $box_x} {
        lappend cut [list $from $box_x]
      }
      if {$box_x_max < $to} {
        lappend cut [list $box_x_max $to]
      }
    }
    set spans $cut
  }
  if {$spans eq [list [list $x $x_max]]} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus $status
    $inst setSourceType $source
    continue
  }
  foreach span $spans {
    lappend gaps [list [lindex [split $master_name _] end] $orient $source $y {*}$span]
  }
}
set filled 0
foreach gap $gaps {
  lassign $gap flavour orient source y from to
  set masters [lsort -integer -decreasing -index 0 [lmap master_name $::env(FINAL_FILL_CELLS) {
    if {![string match *_$flavour $master_name]} continue
    set master [[ord::get_db] findMaster $master_name]
    list [$master getWidth] $master
  }]]
  while {$from < $to} {
    set fitting ""
    foreach entry $masters {
      if {[lindex $entry 0] <= $to - $from} {
        set fitting $entry
        break
      }
    }
    if {$fitting eq ""} {
      utl::error FLW 114 "no filler fits the [expr {$to - $from}] dbu left at $from $y"
    }
    lassign $fitting width master
    set inst [odb::dbInst_create $block $master "ECO1_FILL_$filled"]
    $inst setOrient $orient
    $inst setLocation $from $y
    $inst setPlacementStatus PLACED
    $inst setSourceType $source
    incr filled
    set from [expr {$from + $width}]
  }
}
utl::report "ECO 1: [llength $fillers] fillers before, [llength $gaps] gaps around new cells filled with $filled"
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 111 "[$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Write the database, DEF and netlists before extraction, which drops the router's patches
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd $stem.pg.v

# Extract and time both corners in functional mode
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
if {![file exists $stem.spef]} {
  utl::error FLW 112 "extraction wrote no parasitics"
}
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
source $flow_scripts/report_corners.tcl
file delete $::env(STAGE_DIR)/round_$round.odb
