# Fill, final database, netlist and parasitics
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
load_stage_corners recover
set block [ord::get_db_block]

# Fill the empty sites and connect every supply pin
filler_placement $::env(FINAL_FILL_CELLS)
global_connect
check_placement -verbose
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 70 "[$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}

# Write the database, DEF and netlists before extraction, which drops the router's patches
set stem $::env(STAGE_DIR)/$::env(DESIGN_NAME)
write_db $stem.odb
write_def $stem.def
write_verilog $stem.v
write_verilog -include_pwr_gnd $stem.pg.v

# Extract and time both corners in functional mode
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
if {![file exists $stem.spef]} {
  utl::error FLW 71 "extraction wrote no parasitics"
}
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]
source [file dirname [info script]]/report_corners.tcl
