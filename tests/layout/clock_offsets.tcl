# Scheduled clock offsets against their plan

source [file dirname [file normalize [info script]]]/common.tcl

set plan [read_offset_plan $::env(CLOCK_OFFSETS)]
load_final_timing
lassign [core_clock_pins $plan] scheduled unscheduled

# Take the mean late arrival at the unscheduled flops as the reference
set sum 0.0
foreach pin $unscheduled {
  set sum [expr {$sum + [clock_arrival $pin core_clk SS]}]
}
set mean [expr {$sum / [llength $unscheduled]}]
puts [format "clock_offsets: mean core_clk arrival %.1f ps at SS over %d unscheduled flops" $mean [llength $unscheduled]]

# Check that every plan line reaches at least one clock pin
set unmatched {}
foreach entry $plan {
  lassign $entry group pattern
  set count 0
  if {[dict exists $scheduled $group]} {
    foreach pin [dict get $scheduled $group] {
      incr count [matches_pattern [get_full_name [get_cells -of_objects $pin]] $pattern]
    }
  }
  puts "clock_offsets: $group $pattern matches $count clock pins"
  if {$count == 0} {
    lappend unmatched $pattern
  }
}

# Return the worst slack of the paths into and out of some cells, or "none"
proc worst_slack {cells delay scene} {
  set worst none
  foreach direction {-from -to} {
    foreach path [find_timing_paths $direction $cells -path_delay $delay -scenes $scene -group_path_count 1] {
      set slack [get_property $path slack]
      if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Measure each group: offset is the mean arrival less the pin's, so early is positive
set table_path $::env(LAYOUT_DIR)/clock_offsets.csv
set pins_path $::env(LAYOUT_DIR)/clock_offsets.rpt
set table [open $table_path w]
set pin_list [open $pins_path w]
puts $table "group,patterns,pins,planned_ps,measured_min_ps,measured_max_ps,setup_slack_ps,hold_slack_ps"
puts $pin_list "# Scheduled clock pins: group pin arrival_ss_ps offset_ps"
set worst_deviation 0.0
set largest 0.0
set groups {}
foreach entry $plan {
  lassign $entry group pattern planned
  if {[dict exists $groups $group]} {
    dict set groups $group patterns [concat [dict get $groups $group patterns] [list $pattern]]
    if {[dict get $groups $group planned] != $planned} {
      error "group $group has two planned offsets"
    }
  } else {
    dict set groups $group [dict create patterns [list $pattern] planned $planned]
  }
}
dict for {group entry} $groups {
  set planned [dict get $entry planned]
  set patterns [dict get $entry patterns]
  if {![dict exists $scheduled $group]} {
    puts $table [format "%s,%s,0,%.1f,,,," $group [join $patterns " "] $planned]
    continue
  }
  set pins [dict get $scheduled $group]
  set offsets {}
  foreach pin $pins {
    set arrival [clock_arrival $pin core_clk SS]
    set offset [expr {$mean - $arrival}]
    lappend offsets $offset
    puts $pin_list [format "%s %s %.1f %.1f" $group [get_full_name $pin] $arrival $offset]
    set worst_deviation [expr {max($worst_deviation, abs($offset - $planned))}]
    set largest [expr {max($largest, abs($offset))}]
  }
  set low [tcl::mathfunc::min {*}$offsets]
  set high [tcl::mathfunc::max {*}$offsets]
  set cells [get_cells -of_objects $pins]
  set setup [worst_slack $cells max SS]
  set hold [worst_slack $cells min FF]
  if {$setup ne "none"} {
    set setup [format %.1f $setup]
  }
  if {$hold ne "none"} {
    set hold [format %.1f $hold]
  }
  puts [format "clock_offsets: %s %d pins planned %.1f measured %.1f to %.1f ps, setup slack %s at SS, hold slack %s at FF" \
    $group [llength $pins] $planned $low $high $setup $hold]
  puts $table [format "%s,%s,%d,%.1f,%.1f,%.1f,%s,%s" $group [join $patterns " "] [llength $pins] $planned $low $high \
    [string map {none ""} $setup] [string map {none ""} $hold]]
}
close $table
close $pin_list
puts "clock_offsets: table in $table_path, pins in $pins_path"

if {[llength $unmatched]} {
  verdict clock_offsets 0 "unmatched:[join $unmatched ,]" <=20ps
} else {
  verdict clock_offsets [expr {$worst_deviation <= 20.0}] [format %.1fps $worst_deviation] <=20ps
}
verdict clock_offsets_max [expr {$largest <= 150.0}] [format %.1fps $largest] <=150ps
finish
