# Routed slew ECO: find the changes
source [file dirname [info script]]/common.tcl
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set db [ord::get_db]

# Read the slow, fast and typical views; sign-off holds clock-pin slew at typical
define_corners slow fast typical
foreach {corner libs} [list slow $::env(SS_LIBS) fast $::env(FF_LIBS) typical $::env(TT_LIBS)] {
  foreach lib [concat $libs $::env(MACRO_LIBS)] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(FLOW_DIR)/eco/$::env(DESIGN_NAME).odb
set block [ord::get_db_block]
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(SETRC_TCL)
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# Time with the routed wires
set spef $::env(STAGE_DIR)/slew_eco.spef
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $spef
foreach corner {slow fast typical} {
  read_spef -corner $corner $spef
}

# Swap each driver of a pin near the slew limit to the fastest flavour; same footprint, so no wire changes
# Extraction drops the router's patches, so this session only lists the changes, and the next makes them on a fresh copy.
set_max_transition $::env(SLEW_ECO_SIGNAL_PS) [current_design]
utl::teeStringBegin
report_check_types -max_slew -corner slow -violators
set text [utl::teeStringEnd]
set swapped {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin_name]} {
    continue
  }
  set pin [get_pins $pin_name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    utl::error FLW 90 "$pin_name has no single driving pin"
  }
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  set master [[$inst getMaster] getName]
  if {![regsub {_(R|L)$} $master {_SL} fastest]} {
    continue
  }
  if {[$db findMaster $fastest] eq "NULL"} {
    utl::error FLW 91 "no master $fastest for [$inst getName]"
  }
  dict set swapped [$inst getName] $fastest
}
utl::report "ECO: [dict size $swapped] slew drivers to swap to the fastest flavour"

# Collect the clock pins over the slew target at typical, by leaf net
set far_sinks {}
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew > $::env(SLEW_ECO_CLOCK_PS)} {
    dict lappend far_sinks [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
}

# Give each leaf net's far sinks a buffer of the driver's master at their centre
set buffers {}
dict for {net_name pin_names} $far_sinks {
  set driver [get_pins -of_objects [get_nets $net_name] -filter "direction == output"]
  set master [get_property [get_cells -of_objects $driver] ref_name]
  set x 0
  set y 0
  foreach pin_name $pin_names {
    lassign [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $pin_name]]] getLocation] pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  set count [llength $pin_names]
  set x [ord::dbu_to_microns [expr {$x / $count}]]
  set y [ord::dbu_to_microns [expr {$y / $count}]]
  lappend buffers [list $net_name $master $x $y $pin_names]
  utl::report "ECO: $count sinks of $net_name over $::env(SLEW_ECO_CLOCK_PS) ps, a $master at $x $y"
}

# List the changes
set file [open $::env(STAGE_DIR)/slew_eco.txt w]
dict for {name master} $swapped {
  puts $file [list swap $name $master]
}
foreach buffer $buffers {
  puts $file [concat buffer $buffer]
}
close $file
