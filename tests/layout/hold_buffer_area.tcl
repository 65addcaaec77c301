# Area of the hold buffers over the standard-cell area

source [file dirname [file normalize [info script]]]/common.tcl

set block [open_block $::env(FINAL_ODB) "final database"]
set report_path $::env(LAYOUT_DIR)/hold_buffers.rpt

# Sum the standard cells and the hold buffers among them
set cell_area 0.0
set hold_area 0.0
set holds {}
set by_master [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[cell_kind $master] ne "cell"} continue
  set area [master_area $block $master]
  set cell_area [expr {$cell_area + $area}]
  set name [plain_name [$inst getName]]
  if {[string match hold* $name] || [string match eco_hold* $name]} {
    set hold_area [expr {$hold_area + $area}]
    lappend holds [list $name [$master getName] $area]
    dict incr by_master [$master getName]
  }
}
if {$cell_area <= 0.0} {
  error "the database holds no standard cell"
}

# List every hold buffer
set file [open $report_path w]
puts $file "# Instances named hold* (repair_timing -hold) or eco_hold* (ECO), with master and area in um2"
foreach hold [lsort -index 0 $holds] {
  puts $file [format "%s %s %.4f" {*}$hold]
}
close $file
puts "hold_buffer_area: [llength $holds] instances named hold* or eco_hold*, listed in $report_path"
dict for {master count} $by_master {
  puts "hold_buffer_area:   $count x $master"
}
puts [format "hold_buffer_area: %.1f um2 of hold buffers in %.1f um2 of standard cells (taps, endcaps, fillers, decaps and macros left out)" \
  $hold_area $cell_area]

set share [expr {100.0 * $hold_area / $cell_area}]
set max_count $::env(LAYOUT_HOLD_MAX_COUNT)
set max_area $::env(LAYOUT_HOLD_MAX_AREA)
verdict hold_buffer_count [expr {[llength $holds] <= $max_count}] [llength $holds] <=$max_count
verdict hold_buffer_area_um2 [expr {$hold_area <= $max_area}] [format %.1f $hold_area] <=$max_area
verdict hold_buffer_area [expr {$share < 10.0}] [format %.2f%% $share] <10%
finish
