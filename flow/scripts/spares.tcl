# Spare cells

# Add the spare-cell groups after placement, spread over the core by the placed cell area
# Each bin of the grid is weighted by the area of the cells placed in it, the control units' cells counted
# SPARE_CONTROL_WEIGHT times, and gets its share of the groups by largest remainder. Every bin with a fair share of
# logic gets at least one group, so that any cell has spares within a bin or so.
proc insert_spare_cells {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set core [$block getCoreArea]
  set columns $::env(SPARE_COLUMNS)
  set rows $::env(SPARE_ROWS)
  set bin_width [expr {double([$core dx]) / $columns}]
  set bin_height [expr {double([$core dy]) / $rows}]

  # Weigh the bins
  set weights {}
  set sums {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    lassign [$inst getLocation] x y
    set column [expr {min($columns - 1, max(0, int(($x - [$core xMin]) / $bin_width)))}]
    set row [expr {min($rows - 1, max(0, int(($y - [$core yMin]) / $bin_height)))}]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    set name [string map {\\ ""} [$inst getName]]
    if {[regexp "^([join $::env(SPARE_CONTROL_UNITS) |])\[./\]" $name]} {
      set area [expr {$area * $::env(SPARE_CONTROL_WEIGHT)}]
    }
    set bin [list $column $row]
    if {![dict exists $weights $bin]} {
      dict set weights $bin 0.0
      dict set sums $bin {0.0 0.0}
    }
    dict set weights $bin [expr {[dict get $weights $bin] + $area}]
    lassign [dict get $sums $bin] sum_x sum_y
    dict set sums $bin [list [expr {$sum_x + $area * $x}] [expr {$sum_y + $area * $y}]]
  }

  # Leave out bins with little logic, mostly SRAM
  set mean [expr {[tcl::mathop::+ {*}[dict values $weights]] / [dict size $weights]}]
  dict for {bin weight} $weights {
    if {$weight < $::env(SPARE_MIN_SHARE) * $mean} {
      dict unset weights $bin
    }
  }

  # Share the groups out
  set total [tcl::mathop::+ {*}[dict values $weights]]
  set groups $::env(SPARE_GROUPS)
  set extra [expr {$groups - [dict size $weights]}]
  if {$extra < 0} {
    utl::error FLW 80 "$groups spare groups for [dict size $weights] bins with cells"
  }
  set shares {}
  set remainders {}
  dict for {bin weight} $weights {
    set exact [expr {$extra * $weight / $total}]
    dict set shares $bin [expr {1 + int($exact)}]
    lappend remainders [list $bin [expr {$exact - int($exact)}]]
  }
  set left [expr {$groups - [tcl::mathop::+ {*}[dict values $shares]]}]
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
    dict incr shares [lindex $entry 0]
  }

  # Build each group at its bin's centre of cell area, a few rows apart when a bin holds several
  set power [$block findNet VDD]
  set ground [$block findNet VSS]
  set tie_master [$db findMaster [lindex $::env(TIE_LO) 0]]
  set tie_pin [lindex $::env(TIE_LO) 1]
  set index 0
  set report [open $::env(STAGE_DIR)/spare_cells.txt w]
  foreach bin [lsort -dictionary [dict keys $shares]] {
    set weight [dict get $weights $bin]
    lassign [dict get $sums $bin] sum_x sum_y
    set centre_x [expr {$sum_x / $weight}]
    set centre_y [expr {$sum_y / $weight}]
    set count [dict get $shares $bin]
    for {set member 0} {$member < $count} {incr member} {
      set offset [expr {($member - ($count - 1) / 2.0) * $bin_height / max($count, 2)}]
      set y [expr {round($centre_y + $offset)}]
      set x [expr {round($centre_x)}]
      set group spare_$index
      set tie [odb::dbInst_create $block $tie_master ${group}_tie]
      set tie_net [odb::dbNet_create $block ${group}_low]
      [$tie findITerm $tie_pin] connect $tie_net
      set cells [list $tie]
      foreach {role cell} $::env(SPARE_CELLS) {
        set inst [odb::dbInst_create $block [$db findMaster $cell] ${group}_$role]
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
        lappend cells $inst
      }
      # Connect the supplies here, since global_connect skips cells marked do not touch
      foreach inst $cells {
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        foreach iterm [$inst getITerms] {
          switch [[$iterm getMTerm] getSigType] {
            POWER {$iterm connect $power}
            GROUND {$iterm connect $ground}
          }
        }
        if {![string match DFF* [[$inst getMaster] getName]]} {
          $inst setDoNotTouch 1
        }
      }
      $tie_net setDoNotTouch 1
      puts $report [format "%s %.2f %.2f %s" $group [to_um $x] [to_um $y] [llength $cells]]
      incr index
    }
  }
  close $report
  utl::report "Spares: $index groups of [expr {[llength $::env(SPARE_CELLS)] / 2 + 1}] cells over $columns x $rows bins"
}
