# Placement with scan
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/spares.tcl
load_stage pdn
set block [ord::get_db_block]
set_dont_use $::env(PLACE_DONT_USE)

# Swap flops for scan flops
replace_scan_flops $::env(SCAN_ENABLE)

# The flow leaves the scan enable free, so that repair builds its buffer tree and times the scan paths; reports put the case analysis back.
unset_case_analysis [get_ports $::env(SCAN_ENABLE)]

# Place globally, driven by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the chains by placement
stitch_scan_chains

# Buffer the ports and repair slew, capacitance and fanout
buffer_ports -inputs -outputs -buffer_cell $::env(PLACE_PORT_BUFFER)
estimate_parasitics -placement
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Add the spare cells where the repaired logic lies, kept out of later repair
insert_spare_cells

# Legalize
detailed_placement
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
