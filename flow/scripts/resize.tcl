# Timing and hold repair after the clock tree
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/hold_classes.tcl
load_stage_corners cts
set_dont_use $::env(PLACE_DONT_USE)
free_scan_enable
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

# Repair slew and capacitance with the tree's loads in place
set_max_fanout $::env(REPAIR_MAX_FANOUT) [current_design]
repair_design -slew_margin $::env(REPAIR_SLEW_MARGIN) -cap_margin $::env(REPAIR_CAP_MARGIN)

# Repair setup at the slow corner, then hold at both; the scan enable stays free, so shift paths get hold buffers too
repair_timing -setup -setup_margin $::env(RESIZE_SETUP_MARGIN) -repair_tns 100
repair_hold_by_class $::env(HOLD_MARGIN_CORE) $::env(HOLD_MARGIN_EDGE) $::env(RESIZE_MAX_HOLD_PERCENT)
report_hold_buffers $::env(STAGE_DIR)/hold_buffers.rpt

# Legalize; mirror.tcl mirrors and reports in a session of its own
detailed_placement
write_db $::env(STAGE_DIR)/repaired.odb

