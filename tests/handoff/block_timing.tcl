# Port timing of the routed block at SS

source [file dirname [file normalize [info script]]]/../../flow/scripts/common.tcl
set stem $::env(HANDOFF_FROM)/$::env(DESIGN_NAME)

# Open the final layout at SS
puts "block: reading the SS views, $stem.odb and $stem.spef"
read_timing_views
read_db $stem.odb
read_spef $stem.spef

# Read the functional constraints with the model's input transition in place of their driving cell
# Note the load that func.sdc puts on the outputs, which is where the compare reads the model's tables.
set ::clock_tree_built 1
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}
rename set_load sdc_set_load
proc set_load {args} {
  set ::load [lindex $args end-1]
  sdc_set_load {*}$args
}
read_constraints $::env(SDC_FUNC)
foreach command {set_driving_cell set_load} {
  rename $command ""
  rename sdc_$command $command
}
if {![info exists load]} {
  error "$::env(SDC_FUNC) sets no output load"
}
set_input_transition $::env(HANDOFF_TRANSITION_PS) [all_inputs]

# Drop the derates, because write_timing_model leaves them to the chip's own constraints
unset_timing_derate

# Check that the core_clk rising edge is at time 0, from which clock-to-output counts
set clock core_clk
if {[lindex [[get_clocks $clock] waveform] 0] != 0} {
  error "$clock does not rise at time 0"
}

# Worst figure of one port and edge over its core_clk path ends, in the model's terms
proc port_figure {check port edge} {
  set pin [get_ports $port]
  switch $check {
    setup {
      set ends [find_timing_paths -${edge}_from $pin -path_delay max -group_path_count 10000 -endpoint_path_count 1]
    }
    hold {
      set ends [find_timing_paths -${edge}_from $pin -path_delay min -group_path_count 10000 -endpoint_path_count 1]
    }
    clock_to_output {
      set ends [find_timing_paths -${edge}_to $pin -path_delay max -group_path_count 100 -endpoint_path_count 100]
    }
  }
  set worst ""
  foreach end $ends {
    set arrival [sta::time_sta_ui [$end data_arrival_time]]
    if {$check eq "clock_to_output"} {
      if {[get_name [get_property $end startpoint_clock]] ne $::clock} continue
      set figure $arrival
      set path [get_full_name [get_property $end startpoint]]
    } else {
      if {[$end check_role] ne $check || [get_name [$end target_clk]] ne $::clock} continue
      set start [lindex [get_property $end points] 0]
      if {[get_full_name [get_property $start pin]] ne $port} {
        error "a path from $port starts at [get_full_name [get_property $start pin]]"
      }
      set data [expr {$arrival - [get_property $start arrival]}]
      set latency [sta::time_sta_ui [$end target_clk_delay]]
      set margin [sta::time_sta_ui [$end margin]]
      set figure [expr {$check eq "setup" ? $data - $latency + $margin : $latency - $data + $margin}]
      set path [get_full_name [get_property $end endpoint]]
    }
    if {$worst eq "" || $figure > [lindex $worst 0]} {
      set worst [list $figure $path]
    }
  }
  if {$worst eq ""} {
    error "no $::clock $check path at $port ($edge)"
  }
  return $worst
}

# Time the integration ports; a pattern stands for the bit of its bus with the largest figure over both edges
set figures {
  setup req_in_data*
  clock_to_output inv_out_valid
  clock_to_output cpl_in_ready
  hold pd_count*
}
proc worst_port {check pattern} {
  set ports [get_ports $pattern]
  if {[llength $ports] == 1} {
    return [get_full_name $ports]
  }
  set worst ""
  set timed 0
  foreach port [lmap port $ports {get_full_name $port}] {
    foreach edge {rise fall} {
      if {[catch {port_figure $check $port $edge} result]} {
        if {[string match "no * path at *" $result]} continue
        error $result
      }
      incr timed
      if {$worst eq "" || [lindex $result 0] > [lindex $worst 0]} {
        set worst [list [lindex $result 0] $port]
      }
    }
  }
  if {$worst eq ""} {
    error "no $check path at any port of $pattern"
  }
  puts [format "block: %s %s: worst of %d timed port edges is %s at %.1f ps" $check $pattern $timed [lindex $worst 1] [lindex $worst 0]]
  return [lindex $worst 1]
}
set file [open $::env(BLOCK_TIMING) w]
puts $file "# $::env(DESIGN_NAME) at SS from $stem.odb, without derates: figure port edge ps path"
puts $file "condition clock $clock"
puts $file "condition input_transition_ps $::env(HANDOFF_TRANSITION_PS)"
puts $file "condition load_ff $load"
foreach {check pattern} $figures {
  set port [worst_port $check $pattern]
  foreach edge {rise fall} {
    lassign [port_figure $check $port $edge] figure path
    puts [format "block: %s %s %s %.1f ps (%s)" $check $port $edge $figure $path]
    puts $file [format "%s %s %s %.3f %s" $check $port $edge $figure $path]
  }
}
close $file
puts "block: wrote $::env(BLOCK_TIMING)"
