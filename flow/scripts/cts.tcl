# Clock trees
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/clock_leaves.tcl
source [file dirname [info script]]/scan.tcl
source [file dirname [info script]]/hold_classes.tcl
load_stage_corners place 0 {slow fast typical}
set block [ord::get_db_block]
set_dont_use $::env(PLACE_DONT_USE)
free_scan_enable

# Take the SRAM clock pins off core_clk
# The tree builder would balance them with the flops; they are hung back early once the register tree stands.
source [file dirname [info script]]/offsets.tcl
set sram_pins [sram_clock_pins 1]
dict for {name iterms} $sram_pins {
  foreach iterm $iterms {
    if {[set net [$iterm getNet]] eq "NULL" || [$net getName] ne "core_clk"} {
      utl::error FLW 50 "$name [[$iterm getMTerm] getName] is not on core_clk"
    }
    $iterm disconnect
  }
}
utl::report "CTS: took [llength [concat {*}[dict values $sram_pins]]] clock pins of [dict size $sram_pins] SRAMs off core_clk"

# Use stronger, faster clock gates
# Synthesis maps every gate to the smallest one; the gated branches set the insertion delay of the whole tree.
set gate_master [[ord::get_db] findMaster $::env(CTS_GATE)]
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_master
  }
}

# Estimate clock wires on M5
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)

# Build the trees of all three clocks
clock_tree_synthesis -buf_list $::env(CTS_BUFFERS) -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable -repair_clock_nets {*}$::env(CTS_OPTIONS)

# Give distant groups of clock pins a buffer of their own
split_clock_leaves $::env(CTS_LEAF_REACH) $::env(CTS_LEAF_SPAN)
detailed_placement
write_db $::env(STAGE_DIR)/tree.odb

# Time with the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC_FUNC)
free_scan_enable
set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
estimate_parasitics -placement

hang_sram_clocks

# Legalize the new buffers
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# Restitch the scan chains by clock arrival, and count the hold endpoints under the repair margin before and after
report_hold_classes $::env(STAGE_DIR)/hold_classes_placed_order.rpt $::env(CTS_HOLD_REPORT_MARGIN)
restitch_scan_chains $::env(FLOW_DIR)/place/scan_chains.txt $::env(STAGE_DIR)/scan_chains.txt
estimate_parasitics -placement
report_hold_classes $::env(STAGE_DIR)/hold_classes.rpt $::env(CTS_HOLD_REPORT_MARGIN)
report_offsets $::env(STAGE_DIR)/offsets.rpt
report_clock_nets $::env(STAGE_DIR)/clock.rpt {slow typical fast}

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
