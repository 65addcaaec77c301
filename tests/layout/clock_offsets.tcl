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

# Return the worst slack of the paths into or out of a cell, or "none"
proc worst_slack {cell direction delay scene} {
  set worst none
  foreach path [find_timing_paths $direction $cell -path_delay $delay -scenes $scene -group_path_count 1] {
    set slack [get_property $path slack]
    if {[string is double -strict $slack] && ($worst eq "none" || $slack < $worst)} {
      set worst $slack
    }
  }
  return [expr {$worst eq "none" ? "" : [format %.1f $worst]}]
}

# Measure each SRAM: offset is the mean arrival less the pin's, so early is positive
# The write side is the paths into the SRAM, the read side the paths out of it.
set table_path $::env(LAYOUT_DIR)/clock_offsets.csv
set pins_path $::env(LAYOUT_DIR)/clock_offsets.rpt
set table [open $table_path w]
set pin_list [open $pins_path w]
puts $table "group,instance,pins,planned_ps,measured_min_ps,measured_max_ps,write_setup_ps,write_hold_ps,read_setup_ps,read_hold_ps"
puts $pin_list "# Scheduled clock pins: group pin arrival_ss_ps offset_ps"
set worst_deviation 0.0
set largest 0.0
foreach entry $plan {
  lassign $entry group pattern planned
  if {![dict exists $scheduled $group]} continue
  set by_cell {}
  foreach pin [dict get $scheduled $group] {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[matches_pattern $name $pattern]} {
      dict lappend by_cell $name $pin
    }
  }
  foreach name [lsort -dictionary [dict keys $by_cell]] {
    set pins [dict get $by_cell $name]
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
    set cell [get_cells $name]
    set slacks [list [worst_slack $cell -to max SS] [worst_slack $cell -to min FF] \
      [worst_slack $cell -from max SS] [worst_slack $cell -from min FF]]
    puts [format "clock_offsets: %s %s planned %.1f measured %.1f to %.1f ps, write setup %s hold %s, read setup %s hold %s ps" \
      $group $name $planned $low $high {*}[lmap slack $slacks {expr {$slack eq "" ? "none" : $slack}}]]
    puts $table [format "%s,%s,%d,%.1f,%.1f,%.1f,%s,%s,%s,%s" $group $name [llength $pins] $planned $low $high {*}$slacks]
  }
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
