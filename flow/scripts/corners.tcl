# Corner views for the stages after placement
# Read the slow and fast corners for timing and hold repair; the SRAMs have only a typical view, read at both
proc read_corner_views {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner slow $lib
  }
  foreach lib [concat $::env(FF_LIBS) $::env(MACRO_LIBS)] {
    read_liberty -corner fast $lib
  }
}

# Open the database of an earlier stage at both corners, with the clock tree built if the stage has one
proc load_stage_corners {stage {tree_built 1}} {
  read_corner_views
  read_db $::env(FLOW_DIR)/$stage/$::env(DESIGN_NAME).odb
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC_FUNC)
  source $::env(SETRC_TCL)
}


# Leave the scan enable free, so that hold repair sees the shift paths through SI
# Its own paths reach flops of all three clocks and are timed at sign-off in shift mode only, so the flow drops them.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_false_path -from [get_ports $::env(SCAN_ENABLE)]
}
