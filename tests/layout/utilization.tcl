# Starting and final utilization

source [file dirname [file normalize [info script]]]/common.tcl

# Take the synthesized cells at their scan twins, as the floorplan sized the core
set block [open_block $::env(FLOORPLAN_ODB) "floorplan database"]
set db [[$block getChip] getDb]
set cell_area 0.0
set macro_area 0.0
set twins 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  if {$kind eq "macro"} {
    set macro_area [expr {$macro_area + [master_area $block $master]}]
    continue
  }
  if {$kind ne "cell"} continue
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
    if {$master eq "NULL"} {
      error "no master $twin in the floorplan database"
    }
    incr twins
  }
  set cell_area [expr {$cell_area + [master_area $block $master]}]
}
set core [core_area $block]
set start [expr {100.0 * ($cell_area + $macro_area) / $core}]
puts [format "utilization: floorplan cells %.1f um2 (%d flops at their scan twins), macros %.1f um2, core %.1f um2" \
  $cell_area $twins $macro_area $core]
verdict utilization_start [expr {$start >= 51.5 && $start <= 52.5}] [format %.2f%% $start] 51.5..52.5%

# Count every placed cell but the fillers, so the figure shows the room left for ECO
set block [open_block $::env(FINAL_ODB) "final database"]
set areas [dict create cell 0.0 tap 0.0 endcap 0.0 decap 0.0 filler 0.0 macro 0.0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  dict set areas [cell_kind $master] [expr {[dict get $areas [cell_kind $master]] + [master_area $block $master]}]
}
set core [core_area $block]
dict with areas {
  puts [format "utilization: final cells %.1f um2, taps %.1f, endcaps %.1f, decaps %.1f, macros %.1f, fillers %.1f (left out), core %.1f um2" \
    $cell $tap $endcap $decap $macro $filler $core]
  set final [expr {100.0 * ($cell + $tap + $endcap + $decap + $macro) / $core}]
}
verdict utilization_final [expr {$final <= 70.0}] [format %.2f%% $final] <=70%
finish
