# Floorplan and scan check

set flow_dir $::env(FLOW_DIR)
set design $::env(DESIGN_NAME)
set placed_db [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/place/$design.odb"}]
set passed 0
set failed 0

proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}

proc um {dbu} {
  return [expr {double($dbu) / 1000.0}]
}

proc area_um2 {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# Starting utilization, from the floorplan with each flop counted at its scan twin
puts "check: reading $flow_dir/floorplan/$design.odb"
set db [odb::dbDatabase_create]
odb::read_db $db $flow_dir/floorplan/$design.odb
set block [[$db getChip] getBlock]
set total 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> edge drive flavour]} {
    set master [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$flavour]
  }
  set total [expr {$total + [area_um2 $master]}]
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $total / ([um [$core dx]] * [um [$core dy]])}]
set target [expr {100.0 * $::env(FP_UTILIZATION)}]
check utilization [expr {abs($utilization - $target) <= 1.0}] [format "%.2f%% at the start, target %.0f%%" $utilization $target]
check outline [expr {abs(double([$core dx]) / [$core dy] - 2.0) < 0.04}] [format "core %.2f x %.2f um" [um [$core dx]] [um [$core dy]]]
odb::dbDatabase_destroy $db

puts "check: reading $placed_db"
read_db $placed_db
set db [ord::get_db]
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# SRAMs: orientation, place in the core and halos
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
check sram_count [expr {[llength $macros] == 19}] "[llength $macros] SRAMs"
# An SRAM stands flush with an edge when no row fits between, or at least 14 um from it
set clearance [expr {round(14.0 * 1000)}]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set halo [expr {round($::env(FP_HALO) * 1000)}]
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  check orientation/$name [expr {[$inst getOrient] in {R0 MY}}] [$inst getOrient]
  set edges [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
    [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]]
  set inside 1
  set spaced 1
  foreach edge $edges {
    if {$edge < 0} {set inside 0}
    if {$edge >= $row_height && $edge < $clearance} {set spaced 0}
  }
  check place/$name [expr {$inside && $spaced && [$inst isFixed]}] \
    "[lmap edge $edges {format %.2f [um $edge]}] um from the west, east, south and north core edges"
  set inst_halo [$inst getHalo]
  check halo/$name [expr {$inst_halo ne "NULL" && [$inst_halo xMin] >= $halo && [$inst_halo yMin] >= $halo &&
    [$inst_halo xMax] >= $halo && [$inst_halo yMax] >= $halo}] "at least $::env(FP_HALO) um on each side"
}

# Keep-outs: no row and no cell within a halo, no SRAM overlaps
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      incr intruders
    }
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set cell [$inst getBBox]
  foreach macro $macros {
    set box [$macro getBBox]
    if {[$cell xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$cell xMax] &&
        [$cell yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$cell yMax]} {
      incr intruders
    }
  }
}
set overlaps 0
foreach a $macros {
  foreach b $macros {
    if {$a eq $b} continue
    set p [$a getBBox]
    set q [$b getBBox]
    if {[$p xMin] < [$q xMax] && [$q xMin] < [$p xMax] && [$p yMin] < [$q yMax] && [$q yMin] < [$p yMax]} {
      incr overlaps
    }
  }
}
check keepouts [expr {$intruders == 0 && $overlaps == 0}] "$intruders rows or cells inside a halo, $overlaps SRAM overlaps"

# Pins: each interface on its edge, in the written order, on the pin layers
proc bits {name width} {
  if {$width == 0} {
    return [list $name]
  }
  set names {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend names "$name\[$bit\]"
  }
  return $names
}
set pd_count [bits pd_count 384]
set south [concat req_in_valid req_in_ready [bits req_in_data 256] \
  inv_out_valid inv_out_ready [bits inv_out_data 256] [bits inv_out_port 5] [lrange $pd_count 0 191] \
  core_clk core_rst_n [lrange $pd_count 192 end] \
  cpl_in_valid cpl_in_ready [bits cpl_in_data 256] cpl_out_valid cpl_out_ready [bits cpl_out_data 128]]
set north [concat ring_clk ring_rst_n [bits ring_in_data 8] ring_in_frame [bits ring_out_data 8] ring_out_frame \
  tb_clk tb_rst_n scan_en [bits scan_in 18] [bits scan_out 18]]

proc pin_side {name} {
  global block die
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return [list missing 0 none]
  }
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set side other
  if {[$box yMin] == [$die yMin]} {
    set side south
  } elseif {[$box yMax] == [$die yMax]} {
    set side north
  }
  return [list $side $x $layer]
}

set pin_layers $::env(FP_PIN_LAYERS)
foreach {edge names} [list south $south north $north] {
  set misplaced {}
  set disordered {}
  set last -1
  foreach name $names {
    lassign [pin_side $name] side x layer
    if {$side ne $edge || $layer ni $pin_layers} {
      lappend misplaced "$name ($side, $layer)"
    }
    if {$x <= $last} {
      lappend disordered $name
    }
    set last $x
  }
  check pins/$edge [expr {![llength $misplaced] && ![llength $disordered]}] \
    "[llength $names] pins, misplaced: [lrange $misplaced 0 3], out of order: [lrange $disordered 0 3]"
}
set listed [concat $south $north]
set extra {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $listed} {
    lappend extra [$bterm getName]
  }
}
check pins/all [expr {![llength $extra]}] "[llength [$block getBTerms]] ports, not in the pin order: [lrange $extra 0 3]"
lassign [pin_side core_clk] side clock_x
set middle [expr {([$die xMin] + [$die xMax]) / 2}]
check pins/middle [expr {abs($clock_x - $middle) < 2000}] [format "core_clk %.2f um from the middle of the south edge" [um [expr {$clock_x - $middle}]]]

# Routing layers: signals on M1 to M7 only
set tech [$db getTech]
set top_signal [lindex $::env(FP_SIGNAL_LAYERS) 1]
set max_level [[$tech findLayer $top_signal] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $max_level} {
        lappend high [$net getName]
        break
      }
    }
  }
}
check routing_layers [expr {$top_signal eq "M7" && [$block getMaxRoutingLayer] == $max_level && ![llength $high]}] \
  "top signal layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName], nets above it: [llength $high]"

# Scan chains: 18 from scan_in to scan_out, each on one clock, covering every flop
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  return ""
}

# Whether a net is the scan enable, through buffers
proc enable_driven {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq $::env(SCAN_ENABLE)}]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Follow a net forward through buffers and inverters, and the scan_out gate, to the next scan input or a scan-out port
proc next_in_chain {net} {
  set scan_inputs {}
  set ports {}
  # Each net waits with the scan_out gate that the walk passed to reach it, if any
  set queue [list [list $net ""]]
  while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net gate
    if {$net eq "NULL"} continue
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend ports [$bterm getName]
        set ::port_gate $gate
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend scan_inputs $inst
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $gate]
      } elseif {$gate eq "" && [[$iterm getMTerm] getName] eq "A" && [string match AND2x* [[$inst getMaster] getName]]} {
        lappend queue [list [[$inst findITerm Y] getNet] $inst]
      }
    }
  }
  if {[llength $scan_inputs] == 1} {
    return [list flop [lindex $scan_inputs 0]]
  } elseif {[llength $scan_inputs] == 0 && [llength $ports] == 1} {
    return [list port [lindex $ports 0]]
  }
  return [list fork "[llength $scan_inputs] scan inputs and ports $ports"]
}

set flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDF* $master]} {
    incr flops
  } elseif {[regexp {^(DFF|DHL|DLL)} $master] && ![string match spare_* [$inst getName]]} {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {![llength $plain]}] "$flops scan flops, [llength $plain] others [lrange $plain 0 3]"
set chained 0
set lengths {}
for {set chain 0} {$chain < 18} {incr chain} {
  set expected [expr {$chain < $::env(SCAN_CORE_CHAINS) ? "core_clk" : $chain == 16 ? "ring_clk" : "tb_clk"}]
  set port [$block findBTerm "scan_in\[$chain\]"]
  set step [next_in_chain [$port getNet]]
  set clocks {}
  set length 0
  set ::port_gate ""
  while {[lindex $step 0] eq "flop"} {
    set inst [lindex $step 1]
    dict set clocks [clock_root [$inst findITerm CLK]] 1
    incr length
    set step [next_in_chain [[$inst findITerm QN] getNet]]
  }
  set end [lindex $step 1]
  incr chained $length
  if {$expected eq "core_clk"} {
    lappend lengths $length
  }
  check chain/$chain [expr {$end eq "scan_out\[$chain\]" && [dict keys $clocks] eq $expected}] \
    "$length flops on [dict keys $clocks], ends at [expr {$end eq "" ? "nothing" : $end}]"
  # The chain reaches its port only through an AND2 whose other input is the scan enable, so that scan_out reads 0
  # in functional mode
  set gate $::port_gate
  set enabled [expr {$gate ne "" && [enable_driven [[$gate findITerm B] getNet]]}]
  check scan_out_gate/$chain [expr {[lindex $step 0] eq "port" && $enabled}] \
    [expr {$gate eq "" ? "no AND2 between the chain and its port" : "[$gate getName], scan enable on B: [expr {$enabled ? "yes" : "no"}]"}]
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
check chain_lengths [expr {$longest - $shortest <= 1 + $longest / 100}] "core chains of $shortest to $longest flops"
check chain_cover [expr {$chained == $flops && $flops > 0}] "$chained of $flops scan flops on a chain"

# Spare cells: every group whole, tied and open, and spread so that each cell has a group near it
set roles [concat tie [dict keys $::env(SPARE_CELLS)]]
set masters [dict create tie [lindex $::env(TIE_LO) 0] {*}$::env(SPARE_CELLS)]
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}
set broken {}
set centres {}
dict for {group members} $groups {
  set ok [expr {[lsort [dict keys $members]] eq [lsort $roles]}]
  set tie_net "NULL"
  if {[dict exists $members tie]} {
    foreach tie_pin [[dict get $members tie] getITerms] {
      if {[$tie_pin isOutputSignal]} {set tie_net [$tie_pin getNet]}
    }
  }
  set sum_x 0.0
  set sum_y 0.0
  dict for {role inst} $members {
    if {[[$inst getMaster] getName] ne [dict get $masters $role]} {set ok 0}
    if {$role ne "tie" && ![string match DFF* [[$inst getMaster] getName]] && ![$inst isDoNotTouch]} {set ok 0}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      if {$role ne "tie" && [$iterm isInputSignal] && [$iterm getNet] ne $tie_net} {set ok 0}
      if {$role ne "tie" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {set ok 0}
    }
    lassign [$inst getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {!$ok} {
    lappend broken spare_$group
  }
  lappend centres [list [expr {$sum_x / [dict size $members]}] [expr {$sum_y / [dict size $members]}]]
}
check spare_groups [expr {[dict size $groups] == $::env(SPARE_GROUPS) && ![llength $broken]}] \
  "[dict size $groups] groups of [llength $roles] cells, $::env(SPARE_GROUPS) planned, broken: [lrange $broken 0 3]"

# Distance from each cell, on a 2 um grid, to its nearest group, and from the registers of the control units
proc nearest_spare {x y centres} {
  set best inf
  foreach centre $centres {
    set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
    if {$distance < $best} {set best $distance}
  }
  return $best
}
set points {}
set control {0 0.0}
set other {0 0.0}
set control_pattern "^([join $::env(SPARE_CONTROL_UNITS) |])\[./\]"
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [string match spare_* [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict set points [list [expr {$x / 2000}] [expr {$y / 2000}]] 1
  if {[string match SDF* [$master getName]]} {
    set distance [nearest_spare $x $y $centres]
    if {[regexp $control_pattern [string map {\\ ""} [$inst getName]]]} {
      set control [list [expr {[lindex $control 0] + 1}] [expr {[lindex $control 1] + $distance}]]
    } else {
      set other [list [expr {[lindex $other 0] + 1}] [expr {[lindex $other 1] + $distance}]]
    }
  }
}
set farthest 0.0
foreach point [dict keys $points] {
  set distance [nearest_spare [expr {[lindex $point 0] * 2000 + 1000}] [expr {[lindex $point 1] * 2000 + 1000}] $centres]
  set farthest [expr {max($farthest, $distance)}]
}
check spare_reach [expr {[llength $centres] && [um $farthest] <= $::env(SPARE_REACH)}] \
  [format "every cell within %.1f um of a spare group, at most %s um" [um $farthest] $::env(SPARE_REACH)]
set control_mean [expr {[lindex $control 0] ? [um [lindex $control 1]] / [lindex $control 0] : inf}]
set other_mean [expr {[lindex $other 0] ? [um [lindex $other 1]] / [lindex $other 0] : inf}]
check spare_control [expr {$control_mean < $other_mean}] \
  [format "control-unit registers %.1f um from their nearest group on average, other registers %.1f um" $control_mean $other_mean]

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
