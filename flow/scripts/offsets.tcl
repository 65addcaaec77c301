# Scheduled clock offsets

# Read the plan as a list of {group pattern early_ps}
proc read_offset_plan {} {
  set file [open $::env(CTS_OFFSETS)]
  gets $file
  set plan {}
  while {[gets $file line] >= 0} {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] group pattern early
    lappend plan [list $group $pattern $early]
  }
  close $file
  return $plan
}

proc planned_entry {plan name} {
  foreach entry $plan {
    if {[string match [lindex $entry 1] $name]} {
      return $entry
    }
  }
  return {}
}

# Late rising clock arrival at a pin, slow corner
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Mean late arrival at the clock pins of the unscheduled core_clk flops
proc mean_flop_arrival {plan} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[llength [planned_entry $plan $inst]]} continue
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 52 "no core_clk flops found"
  }
  return [expr {$total / $count}]
}

# Port at the root of a clock tree net, through buffers and inverters
proc tree_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

# Nets of the core_clk tree with the arrival at their driver and its location
proc tree_taps {} {
  set block [ord::get_db_block]
  set taps {}
  foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [set net [$output getNet]] eq "NULL"} continue
    if {[tree_root $net] ne "core_clk"} continue
    set pin "[$inst getName]/Y"
    lassign [$output getAvgXY] found x y
    lappend taps [list $net [clock_arrival $pin] [to_um $x] [to_um $y]]
  }
  return $taps
}

# Hang each SRAM's clock pins on a pair of buffers fed from the tree net whose arrival best meets its offset
# The first buffer sits at the tap, so that the tree sees one small input and no long wire; the second drives the SRAM.
proc hang_sram_clocks {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set sram_pins [sram_clock_pins 0]
  set plan [read_offset_plan]
  set tap_master [$db findMaster $::env(CTS_TAP_BUFFER)]
  set sram_master [$db findMaster $::env(CTS_SRAM_BUFFER)]
  set mean [mean_flop_arrival $plan]
  set taps [tree_taps]
  utl::report [format "CTS: mean core_clk flop arrival %.1f ps, %d tree nets to tap" $mean [llength $taps]]

  # Build the buffer pairs
  set pairs {}
  dict for {name iterms} $sram_pins {
    set stem "clkoffset_[string map {. _} $name]"
    set tap_buffer [odb::dbInst_create $block $tap_master ${stem}_tap]
    set sram_buffer [odb::dbInst_create $block $sram_master $stem]
    set link [odb::dbNet_create $block ${stem}_link]
    set sram_net [odb::dbNet_create $block ${stem}_net]
    $link setSigType CLOCK
    $sram_net setSigType CLOCK
    [$tap_buffer findITerm Y] connect $link
    [$sram_buffer findITerm A] connect $link
    [$sram_buffer findITerm Y] connect $sram_net
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
      $iterm connect $sram_net
      lassign [$iterm getAvgXY] found x y
      incr sum_x $x
      incr sum_y $y
    }
    $sram_buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
    $sram_buffer setPlacementStatus PLACED
    dict set pairs $name [list $tap_buffer $sram_buffer [to_um [expr {$sum_x / [llength $iterms]}]] [to_um [expr {$sum_y / [llength $iterms]}]]]
  }

  # Pick taps; guess 40 ps for the pair and 0.3 ps a micron of wire, then correct by what was measured
  set correction {}
  set chosen {}
  set kept {}
  for {set pass 0} {$pass < 5} {incr pass} {
    dict for {name pair} $pairs {
      lassign $pair tap_buffer sram_buffer pin_x pin_y
      set target [expr {$mean - [lindex [planned_entry $plan $name] 2] - $::env(CTS_OFFSET_BIAS)}]
      set fixed [expr {40.0 + ([dict exists $correction $name] ? [dict get $correction $name] : 0.0)}]
      set best {}
      set best_cost 1e9
      foreach tap $taps {
        lassign $tap net arrival x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        set cost [expr {abs($arrival + $fixed + 0.3 * $distance - $target) + 0.01 * $distance}]
        if {$cost < $best_cost} {
          set best_cost $cost
          set best $tap
        }
      }
      dict set chosen $name $best
      connect_tap $tap_buffer $best
    }

    # Measure and correct
    detailed_placement
    estimate_parasitics -placement
    set mean [mean_flop_arrival $plan]
    set worst 0.0
    dict for {name iterms} $sram_pins {
      set pin "$name/[[[lindex $iterms 0] getMTerm] getName]"
      set arrival [clock_arrival $pin]
      set error [expr {$arrival - ($mean - [lindex [planned_entry $plan $name] 2] - $::env(CTS_OFFSET_BIAS))}]
      lassign [dict get $pairs $name] tap_buffer sram_buffer pin_x pin_y
      lassign [dict get $chosen $name] net tap_arrival x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      dict set correction $name [expr {$arrival - $tap_arrival - 40.0 - 0.3 * $distance}]
      if {![dict exists $kept $name] || abs($error) < [lindex [dict get $kept $name] 0]} {
        dict set kept $name [list [expr {abs($error)}] [dict get $chosen $name]]
      }
      utl::report [format "CTS:   %s tap %.1f ps at %.0f um, arrival %.1f ps, error %.1f ps" $name $tap_arrival $distance $arrival $error]
      set worst [expr {max($worst, abs($error))}]
    }
    utl::report [format "CTS: offset pass %d, worst error %.1f ps against a mean of %.1f ps" $pass $worst $mean]
    if {$worst < 8.0} break
  }

  # Keep each SRAM on the tap that came closest
  dict for {name pair} $pairs {
    connect_tap [lindex $pair 0] [lindex [dict get $kept $name] 1]
  }
  detailed_placement
  estimate_parasitics -placement
}

# Feed a tap buffer from a tree net, placed at the net's driver
proc connect_tap {tap_buffer tap} {
  lassign $tap net arrival x y
  set input [$tap_buffer findITerm A]
  if {[$input getNet] ne "NULL"} {
    $input disconnect
  }
  $input connect $net
  $tap_buffer setLocation [to_dbu $x] [to_dbu $y]
  $tap_buffer setPlacementStatus PLACED
}

# SRAM clock pins by instance name, either all or only the unconnected ones
proc sram_clock_pins {connected} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::env(CTS_SRAM_CLOCK_PINS)} continue
      if {!$connected && [$iterm getNet] ne "NULL"} continue
      dict lappend pins [$inst getName] $iterm
    }
  }
  return $pins
}

# Report offsets at the slow corner, with insertion delay and skew of the unscheduled flops
proc report_offsets {file_name} {
  set plan [read_offset_plan]
  set arrivals {}
  foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[llength [planned_entry $plan $inst]]} continue
    lappend arrivals [get_property $pin arrival_max_rise]
  }
  set arrivals [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set file [open $file_name w]
  puts $file [format "core_clk flops %d, insertion %.1f ps (max), skew %.1f ps, mean %.1f ps" \
    [llength $arrivals] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}] $mean]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set entry [planned_entry $plan [$inst getName]]
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] ni $::env(CTS_SRAM_CLOCK_PINS)} continue
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      set measured [expr {$mean - [clock_arrival $pin]}]
      puts $file [format "%-16s %-40s planned %5.1f measured %6.1f" [lindex $entry 0] $pin [lindex $entry 2] $measured]
    }
  }
  close $file
}


# Tune each SRAM's offset by the threshold flavours of its buffer pair, which keeps every footprint and wire
# The tree stage places the pairs with placement estimates; in the third run the offsets then moved by up to 21 ps by
# sign-off, while global-route estimates came within 10 ps of the extracted ones. Moving taps at global route was
# tried and rejected: a link's delay grows faster than its length, and the worst error rose from 20 to 36 ps.
# Each SRAM whose offset misses its plan by more than the tolerance tries the nine flavour pairs of its tap and SRAM
# buffers, measured at the slow corner with the parasitics in hand, and keeps the closest.
proc tune_offset_flavours {tolerance stage} {
  set block [ord::get_db_block]
  set plan [read_offset_plan]
  set mean [mean_flop_arrival $plan]
  set worst_before 0.0
  set worst_after 0.0
  set swapped 0
  dict for {name iterms} [sram_clock_pins 1] {
    set stem "clkoffset_[string map {. _} $name]"
    set pair {}
    foreach inst_name [list ${stem}_tap $stem] {
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error FLW 54 "$name has no clock buffer $inst_name"
      }
      lappend pair $inst
    }
    set pin "$name/[[[lindex $iterms 0] getMTerm] getName]"
    set target [expr {$mean - [lindex [planned_entry $plan $name] 2]}]
    set first [expr {[clock_arrival $pin] - $target}]
    set best [list $first [lmap inst $pair {[$inst getMaster] getName}]]
    if {abs($first) > $tolerance} {
      foreach tap_flavour {SL L R} {
        foreach sram_flavour {SL L R} {
          set masters {}
          foreach inst $pair flavour [list $tap_flavour $sram_flavour] {
            set master [regsub {_(SL|L|R)$} [[$inst getMaster] getName] _$flavour]
            replace_cell [$inst getName] $master
            lappend masters $master
          }
          set error [expr {[clock_arrival $pin] - $target}]
          if {abs($error) < abs([lindex $best 0])} {
            set best [list $error $masters]
          }
        }
      }
      foreach inst $pair master [lindex $best 1] {
        replace_cell [$inst getName] $master
      }
      incr swapped
    }
    lassign $best error masters
    utl::report [format "%s: offset of %s, error %.1f ps, then %.1f ps with %s" $stage $name $first $error [join $masters " and "]]
    set worst_before [expr {max($worst_before, abs($first))}]
    set worst_after [expr {max($worst_after, abs($error))}]
  }
  utl::report [format "%s: tuned %d SRAM clock pairs; worst offset error %.1f ps, then %.1f ps" $stage $swapped $worst_before $worst_after]
}
