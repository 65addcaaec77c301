# Timing and cell report after the clock tree

# Write the worst paths at each corner
set report $::env(STAGE_DIR)/timing.rpt
report_checks -path_delay max -corner slow -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 10 -fields {slew cap fanout} -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report

# Sum up slack, cells, flavours, hold buffers and utilization
set block [ord::get_db_block]
proc worst_slack {corner delay} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 41 "no $delay paths at the $corner corner"
  }
  return [get_property [lindex $paths 0] slack]
}
proc total_negative_slack {delay} {
  utl::teeStringBegin
  report_tns -$delay -digits 1
  set text [string trim [utl::teeStringEnd]]
  if {![regexp {(-?[0-9.]+)$} $text -> value]} {
    utl::error FLW 42 "cannot read report_tns: $text"
  }
  return $value
}
set figures {}
foreach corner {slow fast} {
  dict set figures setup_wns_${corner}_ps [worst_slack $corner max]
  dict set figures hold_wns_${corner}_ps [worst_slack $corner min]
}
dict set figures setup_tns_ps [total_negative_slack max]
dict set figures hold_tns_ps [total_negative_slack min]
set counts {cells 0 flops 0 slvt 0 hold_buffers 0 clock_buffers 0}
set areas {cell 0.0 hold 0.0 used 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master getType] in {CORE_SPACER}} continue
  dict set areas used [expr {[dict get $areas used] + $area}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  dict incr counts cells
  dict set areas cell [expr {[dict get $areas cell] + $area}]
  set name [$master getName]
  if {[string match *_SL $name]} {dict incr counts slvt}
  if {[string match SDF* $name]} {dict incr counts flops}
  if {[regexp {^(hold|eco_hold)} [$inst getName]]} {
    dict incr counts hold_buffers
    dict set areas hold [expr {[dict get $areas hold] + $area}]
  }
  if {[regexp {^(clkbuf|clkload|clkoffset)} [$inst getName]]} {dict incr counts clock_buffers}
}
set core [$block getCoreArea]
dict for {key value} $counts {dict set figures $key $value}
dict set figures cell_area_um2 [dict get $areas cell]
dict set figures slvt_pct [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]
dict set figures hold_buffer_area_pct [expr {100.0 * [dict get $areas hold] / [dict get $areas cell]}]
dict set figures utilization_pct [expr {100.0 * [dict get $areas used] / ([to_um [$core dx]] * [to_um [$core dy]])}]
set file [open $::env(STAGE_DIR)/summary.rpt w]
dict for {key value} $figures {
  puts $file [format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]]
}
close $file
utl::report [join [lmap {key value} $figures {format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.1f $value]}]}] "\n"]
