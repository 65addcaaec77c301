# Shared procedures of the OpenROAD stages

# Read the technology, the cells and the macros
proc read_physical_views {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Read the slow-corner timing views; the cells come first, so that the session's units are theirs (ps, fF)
proc read_timing_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
}

# Read an SDC and stop on any warning, such as a name that matches nothing
proc read_constraints {sdc} {
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    utl::error FLW 1 "$sdc: $message"
  }
  set warnings [regexp -all -inline -line {^\[WARNING [A-Z]+-[0-9]+\].*$} $log]
  if {[llength $warnings]} {
    utl::error FLW 2 "$sdc gave [llength $warnings] warnings, the first: [lindex $warnings 0]"
  }
}

# Open the database of an earlier stage with the functional constraints and wire models
proc load_stage {stage} {
  read_timing_views
  read_db $::env(FLOW_DIR)/$stage/$::env(DESIGN_NAME).odb
  read_constraints $::env(SDC_FUNC)
  source $::env(SETRC_TCL)
}

# Name the scan twin of a flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFF([HL])QNx([123])_ASAP7_75t_(\w+)$} $master_name -> edge drive flavour]} {
    return SDF${edge}x${drive}_ASAP7_75t_$flavour
  }
  return ""
}

# Find the SRAMs of one function by master and wrapper instance name, in bank order
proc find_macros {master stem count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {[regexp "(^|\[./\])${stem}(\\d+)\[./\]u_macro\$" [string map {\\ ""} [$inst getName]] -> _ index]} {
      dict set found $index $inst
    }
  }
  if {[dict size $found] != $count} {
    utl::error FLW 3 "found [dict size $found] $master instances named ${stem}N, expected $count"
  }
  return [lmap index [lsort -integer [dict keys $found]] {dict get $found $index}]
}

# Convert between database units and microns
proc to_um {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc to_dbu {um} {
  return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Set the global router's grid on a routed database and open an incremental route, so that cells can be swapped
proc start_routing_grid {} {
  lassign $::env(FP_SIGNAL_LAYERS) bottom top
  lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
  set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
  foreach {layer adjustment} $::env(GRT_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -start_incremental
}
