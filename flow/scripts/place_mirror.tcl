# Mirroring after placement
source [file dirname [info script]]/common.tcl
read_timing_views
read_db $::env(STAGE_DIR)/legalized.odb
read_constraints $::env(SDC_FUNC)
source $::env(SETRC_TCL)
set block [ord::get_db_block]

# Mirror
optimize_mirroring
check_placement -verbose
global_connect

# Stop on an unconnected supply pin
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 30 "[$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Report timing in functional mode at the slow corner, and stop on an unconstrained endpoint
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement
source [file dirname [info script]]/report.tcl

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
write_def $::env(STAGE_DIR)/$::env(DESIGN_NAME).def
