# Power grid
source [file dirname [info script]]/common.tcl
load_stage floorplan
set block [ord::get_db_block]

# Place taps and end caps; rows are already cut around the SRAM halos
tapcell -distance $::env(PDN_TAP_DISTANCE) \
  -tapcell_master $::env(PDN_TAP_CELL) -endcap_master $::env(PDN_TAP_CELL) \
  -halo_width_x $::env(FP_HALO) -halo_width_y $::env(FP_HALO)

# Connect every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 straps over rows and SRAMs, M8 and M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $::env(PDN_M5_WIDTH) -spacing $::env(PDN_M5_SPACING) \
  -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M8 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
  -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_stripe -grid core -layer M9 -width $::env(PDN_TOP_WIDTH) -spacing $::env(PDN_TOP_SPACING) \
  -pitch $::env(PDN_TOP_PITCH) -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The stack from M5 to M8 passes V6, whose default arrays break the cut spacing; M8 to M9 needs a wider pitch too.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch [list $::env(PDN_STACK_CUT_PITCH) $::env(PDN_STACK_CUT_PITCH)]
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $::env(PDN_TOP_CUT_PITCH) $::env(PDN_TOP_CUT_PITCH)]

# SRAM supply pins on M4 join the M5 straps
set masters [lsort -unique [lmap inst [$block getInsts] {
  expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
}]]
define_pdn_grid -name srams -voltage_domains CORE -macro -cells $masters \
  -halo [lrepeat 4 $::env(FP_HALO)]
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# Stop on a supply pin that reaches no grid
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(STAGE_DIR)/$net.grid.rpt
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      utl::error FLW 10 "[$inst getName] [[$iterm getMTerm] getName] is not connected"
    }
  }
}

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
