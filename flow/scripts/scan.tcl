# Scan replacement and stitching

# Swap every flop for its scan twin; SE joins the scan enable and SI stays open until stitching
proc replace_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $scan_enable] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  utl::report "Scan: replaced $count flops"
}

# Follow a clock pin back through buffers, inverters and clock gates to its port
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

# Find the flop or port that drives a pin, through buffers and inverters
proc data_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match SDF* $master]} {
      return [list flop $inst]
    } else {
      break
    }
  }
  return {}
}

# Order flops in a serpentine over a number of columns, starting and ending at the north
proc serpentine {flops columns} {
  set by_x [lsort -real -index 1 [lmap inst $flops {
    list $inst [lindex [$inst getLocation] 0] [lindex [$inst getLocation] 1]
  }]]
  set size [expr {int(ceil(double([llength $by_x]) / $columns))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set slice [lrange $by_x [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    if {$column % 2 == 0} {
      set slice [lsort -real -decreasing -index 2 $slice]
    } else {
      set slice [lsort -real -increasing -index 2 $slice]
    }
    lappend order {*}[lmap entry $slice {lindex $entry 0}]
  }
  return $order
}

# Connect a chain from its scan-in port through the flops to its scan-out port
proc connect_chain {index flops} {
  set block [ord::get_db_block]
  set in_port [$block findBTerm "scan_in\[$index\]"]
  set out_port [$block findBTerm "scan_out\[$index\]"]
  set net [$in_port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $in_port connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $net
    }
  }

  # The RTL ties scan_out low: remove the tie or its buffer
  set old [$out_port getNet]
  $out_port disconnect
  if {$old ne "NULL"} {
    while {[$old getITermCount] == 1 && [$old getBTermCount] == 0} {
      set driver [lindex [$old getITerms] 0]
      set inst [$driver getInst]
      if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} break
      set input [lindex [lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
      }] 0]
      set next [expr {$input eq "" ? "NULL" : [$input getNet]}]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $old
      if {$next eq "NULL"} break
      set old $next
    }
  }

  # Gate the chain's end with the scan enable, so that scan_out reads 0 in functional mode, as the RTL states
  # The gate starts at the last flop of the chain; buffer_ports and detailed placement then place it and its port buffer.
  set enable_net [[$block findBTerm $::env(SCAN_ENABLE)] getNet]
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::env(SCAN_OUT_GATE)] "scan_out_gate_$index"]
  set gate_net [odb::dbNet_create $block "scan_out_gated_$index"]
  [$gate findITerm A] connect $net
  [$gate findITerm B] connect $enable_net
  [$gate findITerm Y] connect $gate_net
  lassign [[lindex $flops end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  $out_port connect $gate_net
}

# Find synchronizer first stages: flops that take a reset pin or a flop of another domain
proc synchronizer_first_stages {domain_of} {
  set first_stages {}
  dict for {inst root} $domain_of {
    lassign [data_source [$inst findITerm D]] kind source
    if {($kind eq "port" && $source in $::env(SCAN_RESETS)) ||
        ($kind eq "flop" && [dict get $domain_of $source] ne $root)} {
      dict set first_stages $inst 1
    }
  }
  return $first_stages
}

# Stitch chains by placement: core_clk in equal strips from west to east, then ring_clk and tb_clk
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set domains {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match SDF* $master]} continue
    if {[string match SDFL* $master]} {
      utl::error FLW 20 "[$inst getName] is clocked on the falling edge"
    }
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq ""} {
      utl::error FLW 21 "[$inst getName] has a clock that reaches no port"
    }
    dict lappend domains $root $inst
    dict set domain_of $inst $root
  }

  set first_stages [synchronizer_first_stages $domain_of]

  set chains {}
  set core [dict get $domains core_clk]
  set count $::env(SCAN_CORE_CHAINS)
  set strips [lsort -real -index 1 [lmap inst $core {list $inst [lindex [$inst getLocation] 0]}]]
  set total [llength $strips]
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set flops [lmap entry [lrange $strips $first $last] {lindex $entry 0}]
    lappend chains core_clk [serpentine $flops $::env(SCAN_COLUMNS)]
  }
  foreach clock {ring_clk tb_clk} {
    if {![dict exists $domains $clock]} {
      utl::error FLW 22 "no flops on $clock"
    }
    lappend chains $clock [serpentine [dict get $domains $clock] 2]
  }
  if {[dict size $domains] != 3} {
    utl::error FLW 23 "flops on clocks [dict keys $domains], expected core_clk, ring_clk and tb_clk"
  }

  # Never end a chain on a synchronizer's first stage
  set report [open $::env(STAGE_DIR)/scan_chains.txt w]
  set index 0
  foreach {clock flops} $chains {
    set last [expr {[llength $flops] - 1}]
    while {$last >= 0 && [dict exists $first_stages [lindex $flops $last]]} {
      incr last -1
    }
    if {$last < 0} {
      utl::error FLW 24 "chain $index has only synchronizer first stages"
    }
    set flops [concat [lreplace $flops $last $last] [list [lindex $flops $last]]]
    connect_chain $index $flops
    utl::report "Scan: chain $index on $clock, [llength $flops] flops"
    puts $report "chain $index $clock [llength $flops]"
    foreach inst $flops {
      puts $report "  [$inst getName]"
    }
    incr index
  }
  close $report
}

# Restitch each chain after the clock tree, keeping its flops, so that skew helps hold
# The chain visits its clock leaves from the latest mean arrival to the earliest, so every hop that crosses leaves
# goes from a later clock to an earlier one. Inside a leaf it takes the nearest flop next.
proc restitch_scan_chains {chains_in chains_out} {
  set block [ord::get_db_block]
  set clocks {}
  set chains {}
  set domain_of {}
  set file [open $chains_in]
  while {[gets $file line] >= 0} {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> chain clock]} {
      dict set clocks $chain $clock
      dict set chains $chain {}
    } elseif {[regexp {^  (\S+)$} $line -> name]} {
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        utl::error FLW 25 "$chains_in names $name, which the database lacks"
      }
      dict lappend chains $chain $inst
      dict set domain_of $inst [dict get $clocks $chain]
    }
  }
  close $file

  # Note each flop's early clock arrival
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    dict set arrivals [sta::sta_to_db_inst [get_cells -of_objects $pin]] [get_property $pin arrival_min_rise]
  }
  set first_stages [synchronizer_first_stages $domain_of]

  set report [open $chains_out w]
  set hops 0
  set crossing 0
  dict for {chain flops} $chains {
    set clock [dict get $clocks $chain]

    # Group the flops by clock leaf, with the leaf's mean early arrival
    set leaves {}
    foreach inst $flops {
      dict lappend leaves [[$inst findITerm CLK] getNet] $inst
    }
    set order {}
    foreach {net members} $leaves {
      set total 0.0
      foreach inst $members {
        set total [expr {$total + [dict get $arrivals $inst]}]
      }
      lappend order [list $members [expr {$total / [llength $members]}]]
    }

    # Walk the leaves from the latest to the earliest, nearest flop first inside each
    set head [[[lindex $flops 0] findITerm SI] getNet]
    lassign [[lindex $flops 0] getLocation] x y
    set chained {}
    foreach leaf [lsort -real -decreasing -index 1 $order] {
      set members [lindex $leaf 0]
      while {[llength $members]} {
        set best 0
        set best_distance inf
        set position 0
        foreach inst $members {
          lassign [$inst getLocation] member_x member_y
          set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
          if {$distance < $best_distance} {
            set best $position
            set best_distance $distance
          }
          incr position
        }
        set inst [lindex $members $best]
        set members [lreplace $members $best $best]
        lappend chained $inst
        lassign [$inst getLocation] x y
      }
    }

    # Never end a chain on a synchronizer's first stage
    set last [expr {[llength $chained] - 1}]
    while {$last >= 0 && [dict exists $first_stages [lindex $chained $last]]} {
      incr last -1
    }
    set chained [concat [lreplace $chained $last $last] [list [lindex $chained $last]]]

    # Reconnect the scan inputs and the scan_out gate
    set gate [$block findInst "scan_out_gate_$chain"]
    set old_nets [list [[$gate findITerm A] getNet]]
    foreach inst $chained {
      lappend old_nets [[$inst findITerm SI] getNet]
      [$inst findITerm SI] disconnect
    }
    [$gate findITerm A] disconnect
    set net $head
    set previous ""
    foreach inst $chained {
      [$inst findITerm SI] connect $net
      if {$previous ne "" && [[$previous findITerm CLK] getNet] ne [[$inst findITerm CLK] getNet]} {
        incr crossing
      }
      incr hops
      set net [[$inst findITerm QN] getNet]
      set previous $inst
    }
    [$gate findITerm A] connect $net
    remove_dangling_buffers $old_nets

    puts $report "chain $chain $clock [llength $chained]"
    foreach inst $chained {
      puts $report "  [$inst getName]"
    }
  }
  close $report
  utl::report "Scan: restitched [dict size $chains] chains by clock arrival, $crossing of $hops hops cross leaves"
}

# Remove buffers left with no load, and their nets, back towards the driver
proc remove_dangling_buffers {nets} {
  set removed 0
  set gone {}
  set nets [lsort -unique $nets]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    if {$net eq "NULL" || [dict exists $gone $net] || [$net getBTermCount]} continue
    if {[llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]]} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    dict set gone $net 1
    lappend nets $input
    incr removed
  }
  if {$removed} {
    utl::report "Scan: removed $removed buffers left without a load"
  }
}
