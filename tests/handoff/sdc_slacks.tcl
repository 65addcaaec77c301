# Port slacks of one mode at SS
set side $::env(SDC_CHECK_SIDE)
set mode $::env(SDC_CHECK_MODE)
set sdc $::env(SDC_CHECK_FILE)
set output $::env(SDC_CHECK_OUTPUT)
set stem $::env(HANDOFF_FROM)/$::env(DESIGN_NAME)
if {$side ni {flow handoff}} {
  error "SDC_CHECK_SIDE is $side, not flow or handoff"
}
puts "sdc-check: $mode, $side side: timing $sdc on $stem at SS"

# Open the final layout at SS with the flow's constraints in OpenROAD, as sign-off does
if {$side eq "flow"} {
  if {[info commands ::ord::get_db] eq ""} {
    error "the flow side runs in openroad"
  }
  source [file dirname [file normalize [info script]]]/../../flow/scripts/common.tcl
  read_timing_views
  read_db $stem.odb
  read_spef $stem.spef
  set ::clock_tree_built 1
  read_constraints $sdc
}

# Open the netlist at SS in OpenSTA alone, with no sign-off command on the path
if {$side eq "handoff"} {
  if {[info commands ::ord::get_db] ne ""} {
    error "the hand-off side runs in sta, not openroad"
  }
  set plain {}
  if {[auto_execok signoff] ne ""} {
    lappend plain "the sign-off command is on the path: [auto_execok signoff]"
  }
  suppress_msg 1212
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_verilog $stem.v
  link_design $::env(DESIGN_NAME)
  read_spef $stem.spef

  # Read the hand-off SDC with any source command recorded and not run, so that such a file is still timed and named
  proc source {args} {
    lappend ::plain "the file runs source $args"
  }
  sta::redirect_string_begin
  set failed [catch {read_sdc $sdc} message]
  set log [sta::redirect_string_end]
  puts -nonewline $log
  if {$failed} {
    lappend plain "read_sdc failed: $message"
  }
  foreach line [regexp -all -inline -line {^(?:Warning|Error).*$} $log] {
    lappend plain "read_sdc: $line"
  }
  foreach command {at_mean_arrival mean_clock_arrival} {
    if {[info commands $command] ne ""} {
      lappend plain "the file defines $command"
    }
  }
}

# Group the ports as func.sdc budgets them; the clocks, resets and supplies have no budget
set groups {
  inputs {req_in_valid req_in_data* inv_out_ready pd_count* cpl_in_valid cpl_in_data* cpl_out_ready}
  outputs {req_in_ready inv_out_valid inv_out_data* inv_out_port* cpl_in_ready cpl_out_valid cpl_out_data*}
  ring {ring_in_data* ring_in_frame ring_out_data* ring_out_frame}
  scan {scan_en scan_in* scan_out*}
}
set unbudgeted {core_clk ring_clk tb_clk core_rst_n ring_rst_n tb_rst_n VDD VSS}
set members {}
dict for {group patterns} $groups {
  foreach pattern $patterns {
    set ports [get_ports $pattern]
    if {![llength $ports]} {
      error "no port matches $pattern"
    }
    foreach port $ports {
      dict set members [get_full_name $port] [list $group $port]
    }
  }
}
foreach port [get_ports *] {
  if {![dict exists $members [get_full_name $port]] && [get_full_name $port] ni $unbudgeted} {
    error "port [get_full_name $port] is in no group"
  }
}

# Write each port's worst setup and hold slack over the paths that start or end there
# Pin slacks are no use here: a port whose paths end nowhere, such as an unread input, still gets one against a zero
# required time.
set file [open $output.new w]
puts $file "# $::env(DESIGN_NAME) $mode at SS, $side side, from $sdc: port group check port slack_ps"
puts $file "mode $mode"
puts $file "side $side"
if {$side eq "handoff"} {
  puts $file "plain [expr {[llength $plain] ? "fail [join $plain {; }]" : "ok"}]"
}
set counts {}
dict for {name member} $members {
  lassign $member group port
  set end [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  set worst {max none min none}
  foreach path [find_timing_paths $end $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
    set delay [$path min_max]
    set slack [get_property $path slack]
    if {[dict get $worst $delay] eq "none" || $slack < [dict get $worst $delay]} {
      dict set worst $delay $slack
    }
  }
  foreach {check delay} {setup max hold min} {
    puts $file "port $group $check $name [dict get $worst $delay]"
    dict incr counts "$group $check [expr {[dict get $worst $delay] eq "none" ? "without a path" : "timed"}]"
  }
}

# Count the input-to-output paths
set feedthroughs [llength [find_timing_paths -from [all_inputs] -to [all_outputs] -path_delay min_max -group_path_count 100]]
puts $file "feedthroughs $feedthroughs"
close $file
dict for {key count} $counts {
  puts "sdc-check: $mode, $side side: $key: $count ports"
}
puts "sdc-check: $mode, $side side: $feedthroughs input-to-output paths"

# Write the constraints back out as the timer holds them
write_sdc -no_timestamp [file rootname $output].sdc
file rename -force $output.new $output
puts "sdc-check: $mode, $side side: wrote $output and [file rootname $output].sdc"
