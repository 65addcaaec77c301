# Corner views for the stages after placement
# Read the slow and fast corners for timing and hold repair; the SRAMs have only a typical view, read at both
proc read_corner_views {{corners {slow fast}}} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners {*}$corners
  set libraries {slow SS_LIBS fast FF_LIBS typical TT_LIBS}
  foreach corner $corners {
    foreach lib [concat $::env([dict get $libraries $corner]) $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
}

# Open the database of an earlier stage at both corners, with the clock tree built if the stage has one
proc load_stage_corners {stage {tree_built 1} {corners {slow fast}}} {
  read_corner_views $corners
  read_db $::env(FLOW_DIR)/$stage/$::env(DESIGN_NAME).odb
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC_FUNC)
  source $::env(SETRC_TCL)
}


# Leave the scan enable free, so that repair sees the shift paths through SI and the hold of scan_en itself
# scan_en is held low in functional operation and switches only between shift cycles, so its setup is timed in shift
# mode against its 2.0 ns budget (report_shift.tcl and sign-off) and not against the functional clock here.
proc free_scan_enable {} {
  unset_case_analysis [get_ports $::env(SCAN_ENABLE)]
  set_false_path -setup -from [get_ports $::env(SCAN_ENABLE)]
}
