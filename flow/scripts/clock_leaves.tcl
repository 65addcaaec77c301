# Clock leaf splitting and clock-net reports

# Split sink locations {item x y} into groups no wider than span along either axis
# Split at the widest gap along the longer side when the gap is a placement cluster's edge, else at the median.
proc split_sinks {sinks span} {
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {max($width, $height) <= $span || [llength $sinks] < 2} {
    return [list $sinks]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -real -index $axis $sinks]
  set cut [expr {[llength $sorted] / 2}]
  set widest 0.0
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set gap_cut $index
    }
  }
  if {$widest >= $::env(CTS_LEAF_GAP)} {
    set cut $gap_cut
  }
  return [concat [split_sinks [lrange $sorted 0 [expr {$cut - 1}]] $span] [split_sinks [lrange $sorted $cut end] $span]]
}

# Split every clock net whose register clock pins lie farther than the reach from its buffer
# The tree builder spreads one gate's leaves over the gate's whole sink region, so a distant group can hang on
# leaves placed for a near one. Each distant group gets a copy of the buffer at its centre, fed from the same net.
proc split_clock_leaves {reach span} {
  set block [ord::get_db_block]
  set split 0
  set copies 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} continue
      lassign [$iterm getAvgXY] found x y
      if {[to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]] > $reach} {
        lappend far [list $iterm [to_um $x] [to_um $y]]
      }
    }
    if {![llength $far]} continue
    incr split
    utl::report "CTS:   [$net getName]: [llength $far] clock pins over $reach um"

    set buffer [$driver getInst]
    set input [[$buffer findITerm A] getNet]
    set number 0
    foreach group [split_sinks $far $span] {
      incr number
      set copy [odb::dbInst_create $block [$buffer getMaster] "[$buffer getName]_split$number"]
      set copy_net [odb::dbNet_create $block "[$net getName]_split$number"]
      $copy_net setSigType CLOCK
      [$copy findITerm A] connect $input
      [$copy findITerm Y] connect $copy_net
      set sum_x 0.0
      set sum_y 0.0
      foreach sink $group {
        lassign $sink iterm x y
        $iterm disconnect
        $iterm connect $copy_net
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      $copy setLocation [to_dbu [expr {$sum_x / [llength $group]}]] [to_dbu [expr {$sum_y / [llength $group]}]]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  utl::report "CTS: split $split clock nets with clock pins over $reach um from their buffer, $copies buffers added"
}

# Report the farthest register clock pin from its driver, and the worst clock-pin slew at each corner
proc report_clock_nets {file_name corners} {
  set block [ord::get_db_block]
  set worst_reach 0.0
  set worst_net ""
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
                 && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend sinks $iterm
      }
    }
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] found driver_x driver_y
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      set reach [to_um [expr {abs($x - $driver_x) + abs($y - $driver_y)}]]
      if {$reach > $worst_reach} {
        set worst_reach $reach
        set worst_net [$net getName]
      }
    }
  }
  set file [open $file_name w]
  puts $file [format "clock_register_reach_um %.1f %s" $worst_reach $worst_net]
  foreach corner $corners {
    utl::redirectStringBegin
    foreach pin [get_pins -hierarchical */CLK] {
      report_slews -scenes $corner -digits 2 $pin
    }
    set text [utl::redirectStringEnd]
    set worst 0.0
    set worst_pin ""
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+) \^ [0-9.]+:([0-9.]+) v [0-9.]+:([0-9.]+)} $line -> pin rise fall]} continue
      if {max($rise, $fall) > $worst} {
        set worst [expr {max($rise, $fall)}]
        set worst_pin $pin
      }
    }
    if {$worst_pin eq ""} {
      utl::error FLW 52 "no clock pin slew read at the $corner corner"
    }
    puts $file [format "clock_pin_slew_%s_ps %.1f %s" $corner $worst $worst_pin]
  }
  close $file
}
