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

# Core grid, every connection between neighbouring layers so that no via stack lands a pad wider than a layer allows:
# M1 and M2 rails, M5 straps over rows and SRAMs, M6 and M7 straps to carry the SRAMs' current sideways and up,
# and M8 and M9 straps as the block's supply pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $::env(PDN_RAIL_PITCH) -offset 0 -followpins
foreach layer {M5 M6 M7 M8 M9} {
  add_pdn_stripe -grid core -layer $layer -width $::env(PDN_${layer}_WIDTH) -spacing $::env(PDN_${layer}_SPACING) \
    -pitch $::env(PDN_${layer}_PITCH) -offset $::env(PDN_${layer}_OFFSET)
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default via arrays break V6 spacing between M6 and M7, and the wires check between M8 and M9
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch [list $::env(PDN_V6_CUT_PITCH) $::env(PDN_V6_CUT_PITCH)]
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch [list $::env(PDN_V8_CUT_PITCH) $::env(PDN_V8_CUT_PITCH)]

# SRAM supply pins on M4 join the core grid's M5 straps. Straps of the SRAMs' own at half the pitch gained
# under a tenth of the drop, and cut the rails in the SRAMs' halos off the grid.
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
