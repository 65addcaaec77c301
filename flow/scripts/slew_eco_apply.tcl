# Routed slew ECO: make the changes and route them
source [file dirname [info script]]/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/eco/$::env(DESIGN_NAME).odb
set block [ord::get_db_block]
set db [ord::get_db]

# Give the global router its grid, as in the ECO session
lassign $::env(FP_SIGNAL_LAYERS) bottom top
lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Swap flavours and insert the clock buffers
set changed_nets {}
set new_insts {}
set index 0
set file [open $::env(STAGE_DIR)/slew_eco.txt]
while {[gets $file line] >= 0} {
  switch [lindex $line 0] {
    swap {
      lassign $line - name master_name
      set inst [$block findInst $name]
      set master [$db findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        utl::error FLW 93 "cannot swap $name to $master_name"
      }
      $inst swapMaster $master
    }
    buffer {
      lassign $line - net_name master_name x y pin_names
      set net [sta::sta_to_db_net [get_nets $net_name]]
      set buffer_name eco_clock_buffer_$index
      set new_net_name eco_clock_net_$index
      insert_buffer -buffer_cell [get_lib_cells */$master_name] -load_pins [get_pins $pin_names] \
        -location [list $x $y] -buffer_name $buffer_name -net_name $new_net_name

      # Find the new net and buffer from a load pin, since the names may get a number appended
      set new_net [[sta::sta_to_db_pin [lindex [get_pins $pin_names] 0]] getNet]
      if {$new_net eq $net} {
        utl::error FLW 95 "no buffer was inserted on $net_name"
      }
      set buffer [$new_net getFirstDriverInst]
      $new_net setSigType CLOCK
      if {[$net getNonDefaultRule] ne "NULL"} {
        $new_net setNonDefaultRule [$net getNonDefaultRule]
      }
      lappend changed_nets $net $new_net
      lappend new_insts $buffer
      incr index
    }
    default {
      utl::error FLW 94 "cannot read ECO line: $line"
    }
  }
}
close $file
utl::report "ECO: [llength $new_insts] clock buffers inserted"

# Legalize the new buffers alone
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
foreach inst $new_insts {
  $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
foreach inst $new_insts {
  utl::report "ECO: [$inst getName] placed at [$inst getLocation]"
}

# Route the changed nets again
foreach net $changed_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
global_connect

# A routed pin can lose its access point (DRT-1231) on a net that was not touched; unroute that net too and try again
for {set attempt 1} {1} {incr attempt} {
  utl::teeStringBegin
  set failed [catch {detailed_route -output_drc $::env(STAGE_DIR)/slew_eco_drc.rpt \
                       -droute_end_iter $::env(DRT_END_ITERATION) -verbose 1} message]
  set output [utl::teeStringEnd]
  if {!$failed} {
    break
  }
  if {$attempt >= 4 || ![regexp {DRT-1231\] Pin (\S+) does not have access point} $output -> pin_name]} {
    utl::error FLW 96 "the ECO route stopped: $message"
  }
  set split [string last / $pin_name]
  set inst [$block findInst [string range $pin_name 0 [expr {$split - 1}]]]
  set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
  utl::report "ECO: $pin_name has no access point, unrouting [$net getName]"
  odb::dbWire_destroy [$net getWire]
}
set violations [detailed_route_num_drvs]
utl::report "ECO route: $violations violations"
write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
if {$violations > 0} {
  utl::error FLW 92 "the ECO route left $violations violations, see slew_eco_drc.rpt"
}
