# SLVT share of the standard cells

source [file dirname [file normalize [info script]]]/common.tcl

set block [open_block $::env(FINAL_ODB) "final database"]

# Count cells by flavour; taps, endcaps, fillers, decaps and macros stay out
set counts [dict create cell 0 slvt 0 tap 0 endcap 0 filler 0 decap 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set kind [cell_kind $master]
  dict incr counts $kind
  if {$kind eq "cell" && [string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
}
dict with counts {
  puts "slvt_share: $cell standard cells, $slvt of them SLVT (_SL)"
  puts "slvt_share: left out $tap taps, $endcap endcaps, $filler fillers, $decap decaps, $macro macros"
  if {$cell == 0} {
    error "the database holds no standard cell"
  }
  set share [expr {100.0 * $slvt / $cell}]
}
verdict slvt_share [expr {$share <= 28.0}] [format %.2f%% $share] <=28%
verdict slvt_share_release [expr {$share <= $::env(LAYOUT_SLVT_MAX_PCT)}] [format %.2f%% $share] <=$::env(LAYOUT_SLVT_MAX_PCT)%
finish
