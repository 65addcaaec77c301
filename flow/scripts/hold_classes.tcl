# Hold endpoint classes
# Needs data_source from scan.tcl and a session timed at the fast corner with the clock tree built.

set hold_classes {scan_leaf scan_cross functional sram port}

# Class of a hold endpoint, a pin of the database: scan-in hop in one clock leaf or across leaves, register to
# register, SRAM pin or port
proc hold_class {iterm} {
  if {[string match *dbBTerm* $iterm]} {
    return port
  }
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    return sram
  }
  if {[[$iterm getMTerm] getName] ne "SI"} {
    lassign [data_source $iterm] kind
    return [expr {$kind eq "port" ? "port" : "functional"}]
  }
  lassign [data_source $iterm] kind source
  if {$kind eq "port"} {
    return port
  }
  if {$kind eq "flop" && [[$source findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
    return scan_leaf
  }
  return scan_cross
}

# Class of a timing path's end; a path from an input port counts as a port path whatever it ends on
proc path_hold_class {end} {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  if {[$start is_top_level_port] || [$pin is_top_level_port]} {
    return port
  }
  return [hold_class [sta::sta_to_db_pin $pin]]
}

# Write the endpoints under the margin at the fast corner by class, with their slack in ps
proc report_hold_classes {path margin} {
  set ends [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $margin]
  set slacks {}
  foreach class $::hold_classes {
    dict set slacks $class {}
  }
  foreach end $ends {
    set class [path_hold_class $end]
    dict lappend slacks $class [get_property $end slack]
  }
  set file [open $path w]
  puts $file [format "%-12s %9s %9s %9s" class endpoints worst_ps median_ps]
  dict for {class values} $slacks {
    set values [lsort -real $values]
    set count [llength $values]
    if {$count} {
      puts $file [format "%-12s %9d %9.1f %9.1f" $class $count [lindex $values 0] [lindex $values [expr {$count / 2}]]]
    } else {
      puts $file [format "%-12s %9d %9s %9s" $class 0 - -]
    }
  }
  close $file
  utl::report "Hold: [llength $ends] endpoints under $margin ps at the fast corner, by class in $path"
}

# Write the hold buffers by the class of the endpoints that they feed, with their count and area
# A chain of hold buffers is followed to its first other loads; a buffer whose chain starts at an input port counts as
# a port buffer.
proc report_hold_buffers {path} {
  set block [ord::get_db_block]
  set counts {}
  set areas {}
  foreach class $::hold_classes {
    dict set counts $class 0
    dict set areas $class 0.0
  }
  foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set load ""
    while {$net ne "NULL" && $load eq ""} {
      set next "NULL"
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {[string match hold* [[$iterm getInst] getName]]} {
          set next [[[$iterm getInst] findITerm Y] getNet]
        } elseif {$load eq ""} {
          set load $iterm
        }
      }
      if {$load eq "" && [$net getBTermCount]} {
        set load [lindex [$net getBTerms] 0]
      }
      set net $next
    }
    lassign [data_source [$inst findITerm A]] kind
    if {$kind eq "port" || $load eq ""} {
      set class port
    } else {
      set class [hold_class $load]
    }
    dict incr counts $class
    set master [$inst getMaster]
    dict set areas $class [expr {[dict get $areas $class] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  }
  set file [open $path w]
  puts $file [format "%-12s %9s %9s" class buffers area_um2]
  set total 0
  set total_area 0.0
  dict for {class count} $counts {
    puts $file [format "%-12s %9d %9.1f" $class $count [dict get $areas $class]]
    incr total $count
    set total_area [expr {$total_area + [dict get $areas $class]}]
  }
  puts $file [format "%-12s %9d %9.1f" total $total $total_area]
  close $file
  utl::report "Hold: $total hold buffers, [format %.1f $total_area] um2, by class in $path"
}

# Repair hold with the kit's hold cells, each class to the margin that its drift to the extracted layout needs
# Every path goes to the margin of the flop-to-flop classes, scan hops among them; then each endpoint of a path that
# starts or ends at a port or an SRAM goes on to the larger margin alone. A false path between the flops would mask
# the first classes instead, but removing it again takes the timer tens of gigabytes.
proc repair_hold_by_class {core_margin edge_margin max_percent} {
  unset_dont_use $::env(RESIZE_HOLD_CELLS)
  repair_timing -hold -hold_margin $core_margin -max_buffer_percent $max_percent

  # Find the port and SRAM endpoints under the larger margin
  set pins {}
  foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $edge_margin] {
    if {[path_hold_class $end] in {port sram}} {
      lappend pins [get_property $end endpoint]
    }
  }
  utl::report "Hold: [llength $pins] port and SRAM endpoints under $edge_margin ps"

  # Repair them one at a time
  foreach pin $pins {
    rsz::repair_hold_pin $pin 0.0 [sta::time_ui_sta $edge_margin] 0 [expr {$max_percent / 100.0}] 10000
  }
  set_dont_use $::env(RESIZE_HOLD_CELLS)
}
