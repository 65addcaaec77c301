# Insertion delay and skew of core_clk at the unscheduled flops

source [file dirname [file normalize [info script]]]/common.tcl

set plan [read_offset_plan $::env(CLOCK_OFFSETS)]
load_final_timing
lassign [core_clock_pins $plan] scheduled unscheduled
set scheduled_count 0
dict for {group pins} $scheduled {
  incr scheduled_count [llength $pins]
}
puts "clock_tree: [llength $unscheduled] unscheduled core_clk flops, $scheduled_count scheduled clock pins left out"

# Take the late arrival of the rising edge at each flop, from the core_clk port
set report_path $::env(LAYOUT_DIR)/clock_arrivals.rpt
set file [open $report_path w]
puts $file "# Late core_clk arrival (ps) at the unscheduled flops: pin SS FF"
set figures [dict create]
foreach scene {SS FF} {
  set earliest ""
  set latest ""
  foreach pin $unscheduled {
    set arrival [clock_arrival $pin core_clk $scene]
    dict set arrivals [get_full_name $pin] $scene $arrival
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  puts [format "clock_tree: %s latest %.1f ps at %s" $scene {*}$latest]
  puts [format "clock_tree: %s earliest %.1f ps at %s" $scene {*}$earliest]
  dict set figures $scene [list [lindex $latest 0] [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
}
dict for {pin by_scene} $arrivals {
  puts $file [format "%s %.1f %.1f" $pin [dict get $by_scene SS] [dict get $by_scene FF]]
}
close $file
puts "clock_tree: arrivals listed in $report_path"

lassign [dict get $figures FF] insertion skew
puts [format "clock_tree: at FF insertion delay %.1f ps, skew %.1f ps (reported, not judged)" $insertion $skew]
lassign [dict get $figures SS] insertion skew
verdict insertion_delay [expr {$insertion <= 350.0}] [format %.1fps $insertion] <=350ps
verdict skew [expr {$skew <= 80.0}] [format %.1fps $skew] <=80ps
finish
