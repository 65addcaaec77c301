# Mirroring after timing and hold repair
# optimize_mirroring visits nets in the order of their memory addresses. In the repair session those follow all that
# the repairs allocated, and equal inputs mirrored 30,062 or 30,063 instances; a session that has only read the
# repaired database mirrors the same cells every time.
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
read_corner_views
read_db $::env(STAGE_DIR)/repaired.odb
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
source $::env(SETRC_TCL)
free_scan_enable
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Mirror
optimize_mirroring
check_placement -verbose
global_connect

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb

# Report in functional mode
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
estimate_parasitics -placement -spef_file $::env(STAGE_DIR)/estimate.spef
source [file dirname [info script]]/report_corners.tcl
