# Shift-mode timing of a stage
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_corner_views
read_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
source $::env(SETRC_TCL)

# Read the parasitics that the stage wrote for each corner
foreach corner {slow fast} {
  set spef [string map [list %c $corner] $::env(SHIFT_SPEF)]
  if {![file exists $spef]} {
    utl::error FLW 80 "no parasitics $spef for the $corner corner"
  }
  read_spef -corner $corner $spef
}

# Write the worst paths and add the worst slacks to the stage summary
set report $::env(STAGE_DIR)/timing_shift.rpt
report_checks -path_delay max -corner slow -group_path_count 3 -fields {slew cap fanout} -digits 1 > $report
report_checks -path_delay min -corner fast -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
set summary [open $::env(STAGE_DIR)/summary.rpt a]
foreach {corner delay key} {slow max shift_setup_wns_slow_ps fast max shift_setup_wns_fast_ps
                            slow min shift_hold_wns_slow_ps fast min shift_hold_wns_fast_ps} {
  set paths [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 81 "no shift-mode $delay paths at the $corner corner"
  }
  set line [format "%s %.1f" $key [get_property [lindex $paths 0] slack]]
  puts $summary $line
  utl::report $line
}

# Add the scan enable's own worst slacks, which no other mode times
foreach {corner delay key} {slow max scan_enable_setup_slow_ps fast min scan_enable_hold_fast_ps} {
  set paths [find_timing_paths -from [get_ports $::env(SCAN_ENABLE)] -path_delay $delay -corner $corner \
    -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 85 "no shift-mode $delay paths from $::env(SCAN_ENABLE) at the $corner corner"
  }
  set line [format "%s %.1f" $key [get_property [lindex $paths 0] slack]]
  puts $summary $line
  utl::report $line
}
close $summary
