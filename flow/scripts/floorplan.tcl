# Floorplan
source [file dirname [info script]]/common.tcl

# Read the netlist and its constraints
read_physical_views
read_timing_views
read_verilog $::env(SYNTH_NETLIST)
link_design $::env(DESIGN_NAME)
read_constraints $::env(SDC_FUNC)
set block [ord::get_db_block]
set db [ord::get_db]

# Sum the cell area, counting each flop at the area of its scan twin
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {[to_um [$master getWidth]] * [to_um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Size a 2:1 core for the starting utilization. Its height is a multiple of 2.16 um, where rows and M4 tracks meet, so that SRAMs stand flush with the north edge with their pins on tracks.
foreach lib [$db getLibs] {
  if {[set site [$lib findSite asap7sc7p5t]] ne "NULL"} break
}
set site_width [to_um [$site getWidth]]
set height_step $::env(FP_HEIGHT_STEP)
set core_area [expr {($cell_area + $macro_area) / $::env(FP_UTILIZATION)}]
set core_height [expr {round(sqrt($core_area * $::env(FP_ASPECT)) / $height_step) * $height_step}]
set core_width [expr {round($core_area / $core_height / $site_width) * $site_width}]

# The chip holds the outline of release 1.0: a core given in FP_CORE_SIZE is taken as it is, and the size above only
# reports how far the netlist would move it
if {[info exists ::env(FP_CORE_SIZE)] && $::env(FP_CORE_SIZE) ne ""} {
  utl::report [format "Floorplan: the netlist sizes the core %.3f x %.3f um; it is held at %s um" \
    $core_width $core_height [join $::env(FP_CORE_SIZE) " x "]]
  lassign $::env(FP_CORE_SIZE) core_width core_height
}
set margin $::env(FP_CORE_MARGIN)
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(TRACKS_TCL)

# Keep signals on M2 to M7
lassign $::env(FP_SIGNAL_LAYERS) bottom top
lassign $::env(FP_CLOCK_LAYERS) clock_bottom clock_top
set_routing_layers -signal $bottom-$top -clock $clock_bottom-$clock_top
set tech [$db getTech]
$block setMinRoutingLayer [[$tech findLayer $bottom] getRoutingLevel]
$block setMaxRoutingLayer [[$tech findLayer $top] getRoutingLevel]

set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
utl::report [format "Floorplan: cells %.0f um2, macros %.0f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

# Place the SRAMs in their clusters
set halo $::env(FP_HALO)
set gap $::env(FP_EDGE_GAP)
set channel $::env(FP_CHANNEL)
set core_x $margin
set core_y $margin
set core_top [expr {$margin + $core_height}]
set core_right [expr {$margin + $core_width}]

# Place an SRAM with its lower edge snapped down to the M4 pitch, which puts its pins on tracks
proc place_sram {inst x y orient} {
  global halo
  set pitch [to_dbu $::env(FP_SRAM_PIN_PITCH)]
  set y [to_um [expr {[to_dbu $y] / $pitch * $pitch}]]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set dbu [to_dbu $halo]
  $inst setHalo $dbu $dbu $dbu $dbu 0
}

proc sram_size {inst} {
  set master [$inst getMaster]
  return [list [to_um [$master getWidth]] [to_um [$master getHeight]]]
}

# Request FIFO, a row above the req_in pins, pins facing west
set x [expr {$core_x + $gap}]
foreach inst [find_macros fakeregfile_32x46 u_fifo_ram 3] {
  lassign [sram_size $inst] width height
  place_sram $inst $x [expr {$core_y + $gap}] R0
  set x [expr {$x + $width + $channel}]
}

# Completion staging, stacked at the east edge beside the cpl_out pins, pins facing west
set top $core_top
foreach inst [find_macros fakeram7_64x256 u_cpl_stage 2] {
  lassign [sram_size $inst] width height
  place_sram $inst [expr {$core_right - $width}] [expr {$top - $height}] R0
  set top [to_um [[$inst getBBox] yMin]]
}
set east [expr {$core_right - $width - $channel}]

# Retry counts, pending masks and ITAG map, each a facing pair of columns around its own merge datapath
foreach {master stem} {fakeregfile_64x64 u_retry_bank fakeregfile_64x64 u_mask_bank fakeregfile_128x64 u_itag_map} {
  set banks [find_macros $master $stem 4]
  lassign [sram_size [lindex $banks 0]] width height
  set facing_west [expr {$east - $width}]
  set facing_east [expr {$facing_west - $channel - $width}]
  foreach {column orient} [list $facing_east MY $facing_west R0] {
    set top $core_top
    foreach inst [lrange $banks 0 1] {
      place_sram $inst $column [expr {$top - $height}] $orient
      set top [to_um [[$inst getBBox] yMin]]
    }
    set banks [lrange $banks 2 end]
  }
  set east $facing_east
}

# Descriptors, back to back on the north edge west of the collector
set banks [find_macros fakeram_256x64 u_desc_bank 2]
lassign [sram_size [lindex $banks 0]] width height
set x [expr {$east - $channel - 2 * $width}]
place_sram [lindex $banks 0] $x [expr {$core_top - $height}] R0
place_sram [lindex $banks 1] [expr {$x + $width}] [expr {$core_top - $height}] MY

# Stop on an SRAM outside the core, off the grid, turned, overlapping another or in a strip too narrow for taps; a gap under one row counts as flush
set core [$block getCoreArea]
set grid [[$db getTech] getManufacturingGrid]
set clearance [to_dbu [expr {$gap - $halo}]]
set flush [$site getHeight]
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set name [$inst getName]
  if {[$inst getOrient] ni {R0 MY}} {
    utl::error FLW 6 "$name is turned to [$inst getOrient]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    utl::error FLW 7 "$name lies outside the core"
  }
  if {[$box xMin] % $grid || [$box yMin] % $grid} {
    utl::error FLW 8 "$name is off the manufacturing grid"
  }
  foreach edge [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}] \
      [expr {[$box yMin] - [$core yMin]}] [expr {[$core yMax] - [$box yMax]}]] {
    if {$edge >= $flush && $edge < $clearance} {
      utl::error FLW 9 "$name stands [to_um $edge] um from the core edge"
    }
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 11 "$name overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Cut the rows under the SRAMs and their halos
cut_rows -halo_width_x $halo -halo_width_y $halo

# Pins
proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {![llength $bits]} {
    utl::error FLW 4 "no port $name"
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

# Spread pins from west to east between two points, alternating the pin layers; place_pin puts each on a track
proc place_pin_row {names x_start x_end y} {
  set layers $::env(FP_PIN_LAYERS)
  set count [llength $names]
  set step [expr {$count > 1 ? ($x_end - $x_start) / ($count - 1) : 0}]
  set depth $::env(FP_PIN_DEPTH)
  for {set index 0} {$index < $count} {incr index} {
    set layer_name [lindex $layers [expr {$index % [llength $layers]}]]
    set layer [[[ord::get_db] getTech] findLayer $layer_name]
    set x [expr {$x_start + $index * $step}]
    place_pin -pin_name [lindex $names $index] -layer $layer_name -location [list $x $y] \
      -pin_size [list [to_um [$layer getWidth]] $depth] -force_to_die_boundary
  }
}

suppress_message PPL 70

# South edge: wide interfaces in the switch core's order, with the core clock and reset at the middle
set pd_count [bus pd_count]
set west [concat req_in_valid req_in_ready [bus req_in_data] \
  inv_out_valid inv_out_ready [bus inv_out_data] [bus inv_out_port] \
  [lrange $pd_count 0 191]]
set east [concat [lrange $pd_count 192 end] \
  cpl_in_valid cpl_in_ready [bus cpl_in_data] \
  cpl_out_valid cpl_out_ready [bus cpl_out_data]]
set middle [expr {$die_width / 2}]
set pitch [expr {($middle - $core_x - 1) / ([llength $west] + 1)}]
place_pin_row $west [expr {$core_x + 1}] [expr {$middle - 2 * $pitch}] 0
place_pin_row {core_clk core_rst_n} [expr {$middle - $pitch / 2}] [expr {$middle + $pitch / 2}] 0
place_pin_row $east [expr {$middle + 2 * $pitch}] [expr {$core_right - 1}] 0

# North edge: register ring, timebase and scan
set north [concat ring_clk ring_rst_n [bus ring_in_data] ring_in_frame [bus ring_out_data] ring_out_frame \
  tb_clk tb_rst_n scan_en [bus scan_in] [bus scan_out]]
place_pin_row $north [expr {$core_x + $gap}] [expr {$core_right - $gap}] $die_height

# Every port must be placed
foreach bterm [$block getBTerms] {
  if {[[lindex [$bterm getBPins] 0] getPlacementStatus] eq "NONE"} {
    utl::error FLW 5 "port [$bterm getName] has no place"
  }
}

# One tie cell for each constant input: synthesis maps every constant to a single TIEHI and a single TIELO, whose nets would reach across the die
foreach tie [list $::env(TIE_HI) $::env(TIE_LO)] {
  lassign $tie cell port
  repair_tie_fanout [get_lib_pins */$cell/$port]
}
# It puts the ties of SRAM inputs on the SRAMs' pins: leave every tie to global placement
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in [list [lindex $::env(TIE_HI) 0] [lindex $::env(TIE_LO) 0]]} {
    $inst setPlacementStatus NONE
  }
}

write_db $::env(STAGE_DIR)/$::env(DESIGN_NAME).odb
set file [open $::env(STAGE_DIR)/floorplan.rpt w]
puts $file [format "cell_area_um2 %.1f\nmacro_area_um2 %.1f\ncore_width_um %.3f\ncore_height_um %.3f\nutilization %.4f" \
  $cell_area $macro_area $core_width $core_height $utilization]
close $file
