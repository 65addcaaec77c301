# Metal-free timing ECO on the routed layout
source [file dirname [info script]]/common.tcl
source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/offsets.tcl
load_stage_corners droute
set block [ord::get_db_block]
set_dont_use $::env(PLACE_DONT_USE)
set stem $::env(STAGE_DIR)/$::env(DESIGN_NAME)

# Time with the routed wires
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $stem.spef
foreach corner {slow fast} {
  read_spef -corner $corner $stem.spef
}
set_case_analysis 0 [get_ports $::env(SCAN_ENABLE)]

# Give the global router its grid again; without it a swap of a routed cell crashes in its callback
start_routing_grid

# Note every cell's master and connections, which the repair must keep
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getMaster] [lmap iterm [$inst getITerms] {$iterm getNet}]]
}

# Tune the SRAM clock offsets with the extracted wires
tune_offset_flavours $::env(ECO_OFFSET_TOLERANCE) ECO

# Swap threshold flavours only: same footprint, same pins, same wires
# A faster flavour shortens the early paths through it too, and the flow must not trade hold for setup: after each
# round, the swaps on every path left with less hold slack than the guard at the fast corner are undone and those
# cells are kept out of the next round. Cells are matched through the timer's own link to the database, since the
# database keeps the bus index of a name escaped (a\[3\]) and a lookup by the timer's name (a[3]) finds nothing.
for {set round 0} {$round < 4} {incr round} {
  # The closing pass of repair_timing sizes cells up whatever the sequence, so it is skipped
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -sequence vt_swap -match_cell_footprint \
    -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -skip_last_gasp
  set undone {}
  foreach path [find_timing_paths -path_delay min -corner fast -slack_max $::env(ECO_HOLD_GUARD) \
                  -group_path_count 10000 -endpoint_path_count 1] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      set inst [sta::sta_to_db_inst $cell]
      set name [$inst getName]
      # A cell that the ECO added stops the stage below (FLW 80)
      if {![dict exists $before $name]} continue
      set master [lindex [dict get $before $name] 0]
      if {[$inst getMaster] ne $master} {
        if {![replace_cell [get_full_name $cell] [$master getName]]} {
          utl::error FLW 113 "the hold guard could not restore $name to [$master getName]"
        }
        set_dont_touch $cell
        lappend undone $name
      }
    }
  }
  utl::report "ECO: round $round, the hold guard undid [llength $undone] swaps"
  if {![llength $undone]} break
}

# Stop if anything moved or changed its wiring
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    utl::error FLW 80 "the ECO added $name"
  }
  lassign [dict get $before $name] master nets
  if {[lmap iterm [$inst getITerms] {$iterm getNet}] ne $nets} {
    utl::error FLW 81 "the ECO rewired $name"
  }
  if {[$inst getMaster] ne $master} {
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      utl::error FLW 82 "the ECO changed the footprint of $name"
    }
    incr swapped
  }
}
if {[dict size $before] != [llength [$block getInsts]]} {
  utl::error FLW 83 "the ECO removed cells"
}
utl::report "ECO: swapped the flavour of $swapped cells"
source [file dirname [info script]]/report_corners.tcl

# List the swaps; extraction dropped the router's patches, so they are made on a fresh copy of the routed database
# Each line is a Tcl list, so that eco_apply.tcl reads an escaped name (a\[3\]) back whole.
set file [open $::env(STAGE_DIR)/swaps.txt w]
foreach inst [$block getInsts] {
  set master [lindex [dict get $before [$inst getName]] 0]
  if {[$inst getMaster] ne $master} {
    puts $file [list [$inst getName] [[$inst getMaster] getName]]
  }
}
close $file
