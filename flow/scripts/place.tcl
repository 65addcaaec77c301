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

# Legalize; place_mirror.tcl mirrors, checks and reports in a session of its own, as mirror.tcl does after the tree
detailed_placement
write_db $::env(STAGE_DIR)/legalized.odb
