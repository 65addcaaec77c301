# Timing report

# Stop on an unconstrained endpoint; check_setup also lists those that only a set_max_delay times
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints
set lines [split [utl::teeStringEnd] "\n"]
set unconstrained {}
foreach line $lines {
  if {![regexp {^  (\S+)$} $line -> name]} continue
  set endpoint [expr {[string first / $name] < 0 ? [get_ports $name] : [get_pins $name]}]
  set paths [find_timing_paths -to $endpoint -path_delay max]
  if {![llength $paths] || [get_property [lindex $paths 0] slack] eq "INF"} {
    lappend unconstrained $name
  }
}
if {[llength $unconstrained]} {
  utl::error FLW 40 "[llength $unconstrained] unconstrained endpoints, the first: [lindex $unconstrained 0]"
}

# Write the worst paths
set report $::env(STAGE_DIR)/timing.rpt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report

# Sum up slack, cells, flavours and utilization
set wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set block [ord::get_db_block]
set cells 0
set flops 0
set slvt 0
set cell_area 0.0
set used_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  set used_area [expr {$used_area + $area}]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
  if {[string match SDF* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * $used_area / ([to_um [$core dx]] * [to_um [$core dy]])}]
set summary [format "wns_ps %.1f\ntns_ps %.1f\ncells %d\nflops %d\ncell_area_um2 %.1f\nslvt_pct %.1f\nutilization_pct %.1f" \
  $wns $tns $cells $flops $cell_area [expr {100.0 * $slvt / $cells}] $utilization]
set file [open $::env(STAGE_DIR)/summary.rpt w]
puts $file $summary
close $file
utl::report $summary
