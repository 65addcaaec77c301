# Spare cells of the final layout

source [file dirname [file normalize [info script]]]/common.tcl

set block [open_block $::env(FINAL_ODB) "final database"]

# Gather the groups
set groups {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(\w+)$} [$inst getName] -> group role]} {
    dict set groups $group $role $inst
  }
}

# Check that each group is whole, its inputs tied low and its outputs open
set roles [lsort [concat tie [dict keys $::env(SPARE_CELLS)]]]
set masters [dict create tie [lindex $::env(TIE_LO) 0] {*}$::env(SPARE_CELLS)]
set broken {}
set table [open $::env(LAYOUT_DIR)/spare_cells.csv w]
puts $table "group,x_um,y_um,cells"
foreach group [lsort -integer [dict keys $groups]] {
  set members [dict get $groups $group]
  set problems {}
  if {[lsort [dict keys $members]] ne $roles} {
    lappend problems "cells [lsort [dict keys $members]]"
  }
  set tie_net "NULL"
  if {[dict exists $members tie]} {
    foreach iterm [[dict get $members tie] getITerms] {
      if {[$iterm isOutputSignal]} {set tie_net [$iterm getNet]}
    }
  }
  set xs {}
  set ys {}
  dict for {role inst} $members {
    if {[[$inst getMaster] getName] ne [dict get $masters $role]} {
      lappend problems "$role is [[$inst getMaster] getName]"
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || $role eq "tie"} continue
      set pin [[$iterm getMTerm] getName]
      if {[$iterm isInputSignal] && ($tie_net eq "NULL" || [$iterm getNet] ne $tie_net)} {
        lappend problems "$role/$pin not tied"
      }
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend problems "$role/$pin drives [[$iterm getNet] getName]"
      }
    }
    lassign [$inst getLocation] x y
    lappend xs [expr {double($x) / [$block getDbUnitsPerMicron]}]
    lappend ys [expr {double($y) / [$block getDbUnitsPerMicron]}]
  }
  if {[llength $problems]} {
    lappend broken "spare_$group: [join $problems {, }]"
  }
  puts $table [format "spare_%d,%.2f,%.2f,%d" $group [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [dict size $members]]
}
close $table
puts "spare_cells: [dict size $groups] groups, table in $::env(LAYOUT_DIR)/spare_cells.csv"
foreach line [lrange $broken 0 9] {
  puts "spare_cells:   $line"
}
verdict spare_cells [expr {[dict size $groups] == $::env(SPARE_GROUPS) && ![llength $broken]}] \
  "[dict size $groups]_groups,[llength $broken]_broken" "$::env(SPARE_GROUPS)_whole"
finish
