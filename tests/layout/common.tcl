# Shared procedures of the layout checks

source [file dirname [file normalize [info script]]]/../../flow/scripts/common.tcl

set layout_failed 0

# Print a figure's verdict and remember a failure
proc verdict {name ok figure limit} {
  global layout_failed
  if {$ok} {
    puts "PASS $name $figure $limit"
  } else {
    puts "FAIL $name $figure $limit"
    set layout_failed 1
  }
}

# Leave with the status of the verdicts
proc finish {} {
  exit $::layout_failed
}

# Stop when an input file is missing
proc require_file {path what} {
  if {$path eq "" || ![file readable $path]} {
    error "$what '$path' is missing or unreadable"
  }
  puts "layout: reading $what $path"
}

# Open a database in a session of its own and return its block
proc open_block {path what} {
  require_file $path $what
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "$what $path holds no block"
  }
  return [$chip getBlock]
}

# Sort a master into macro, tap, endcap, filler, decap or cell
proc cell_kind {master} {
  if {[$master isBlock]} {
    return macro
  }
  switch -glob -- [$master getType] {
    CORE_WELLTAP {return tap}
    ENDCAP* {return endcap}
    CORE_SPACER {
      if {[string match DECAP* [$master getName]]} {
        return decap
      }
      return filler
    }
  }
  return cell
}

proc master_area {block master} {
  set dbu [$block getDbUnitsPerMicron]
  return [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

proc core_area {block} {
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  if {[$core dx] <= 0 || [$core dy] <= 0} {
    error "the block has no core area"
  }
  return [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
}

# Instance names without the escapes that the database keeps before brackets
proc plain_name {name} {
  return [string map {\\ ""} $name]
}

# Open the final database for timing at SS and FF, with the final parasitics
proc load_final_timing {} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
  define_corners SS FF
  foreach lib $::env(SS_LIBS) {
    read_liberty -corner SS $lib
  }
  foreach lib $::env(FF_LIBS) {
    read_liberty -corner FF $lib
  }
  # The SRAMs have a typical view only, so it stands in at both corners
  foreach lib $::env(MACRO_LIBS) {
    read_liberty -corner SS $lib
    read_liberty -corner FF $lib
  }

  require_file $::env(FINAL_ODB) "final database"
  read_db $::env(FINAL_ODB)

  # Read the constraints before the parasitics, so that the SDC's loads are annotated with them
  set ::clock_tree_built 1
  read_constraints $::env(SDC_FUNC)

  if {$::env(FINAL_SPEF) ne ""} {
    require_file $::env(FINAL_SPEF) "parasitics"
    read_spef $::env(FINAL_SPEF)
  } else {
    puts "layout: no SPEF given, estimating parasitics from the placement"
    source $::env(SETRC_TCL)
    if {[info exists ::env(CTS_WIRE_LAYER)]} {
      set_wire_rc -clock -layer $::env(CTS_WIRE_LAYER)
    }
    estimate_parasitics -placement
  }
}

# Return a pin's arrivals as a dict from "clock edge" to {rise_min rise_max fall_min fall_max}, in ps
proc pin_arrivals {pin scene} {
  sta::redirect_string_begin
  report_arrival -scene $scene -digits 3 $pin
  set text [sta::redirect_string_end]
  set arrivals [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) ([\^v])\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock edge rise_min rise_max fall_min fall_max]} {
      dict set arrivals "$clock $edge" [list $rise_min $rise_max $fall_min $fall_max]
    }
  }
  return $arrivals
}

# Return the late arrival of a clock's rising edge at a register clock pin
proc clock_arrival {pin clock scene} {
  set arrivals [pin_arrivals $pin $scene]
  set late ---
  if {[dict exists $arrivals "$clock ^"]} {
    set late [lindex [dict get $arrivals "$clock ^"] 1]
  }
  if {![string is double -strict $late]} {
    error "no $clock arrival at [get_full_name $pin] at $scene"
  }
  return $late
}

# Read the plan of scheduled clock offsets as a list of {group pattern planned_ps}
proc read_offset_plan {path} {
  require_file $path "offset plan"
  set file [open $path]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  if {[string trim [lindex $lines 0]] ne "group,instance_pattern,planned_early_ps"} {
    error "$path does not start with the header group,instance_pattern,planned_early_ps"
  }
  set plan {}
  foreach line [lrange $lines 1 end] {
    if {[string trim $line] eq ""} continue
    lassign [split $line ,] group pattern planned
    set group [string trim $group]
    set pattern [string trim $pattern]
    set planned [string trim $planned]
    if {$group eq "" || $pattern eq "" || ![string is double -strict $planned]} {
      error "$path: malformed line '$line'"
    }
    lappend plan [list $group $pattern $planned]
  }
  if {![llength $plan]} {
    error "$path plans no offset"
  }
  return $plan
}

# Match an instance name against a plan pattern, where only * is special
proc matches_pattern {name pattern} {
  set expression [string map [list "\\*" ".*"] [regsub -all {[][{}()+?.^$|\\*]} $pattern {\\&}]]
  return [regexp "^${expression}\$" $name]
}

# Sort the core_clk register clock pins into scheduled (by plan group), unscheduled flops and SRAMs outside the plan
proc core_clock_pins {plan} {
  set scheduled [dict create]
  set unscheduled {}
  set unplanned {}
  foreach cell [all_registers -clock core_clk -cells -edge_triggered] {
    set name [get_full_name $cell]
    set group ""
    foreach entry $plan {
      lassign $entry plan_group pattern
      if {[matches_pattern $name $pattern]} {
        set group $plan_group
        break
      }
    }

    # Take every input that carries core_clk, which covers an SRAM's write clock too
    set pins {}
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      foreach clock [get_property $pin clocks] {
        if {[get_name $clock] eq "core_clk"} {
          lappend pins $pin
          break
        }
      }
    }
    if {$group ne ""} {
      dict lappend scheduled $group {*}$pins
    } elseif {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
      lappend unplanned {*}$pins
    } else {
      lappend unscheduled {*}$pins
    }
  }
  if {![llength $unscheduled]} {
    error "found no unscheduled core_clk flop"
  }
  if {[llength $unplanned]} {
    puts "layout: [llength $unplanned] SRAM clock pins outside the offset plan, left out: [join [lmap pin $unplanned {get_full_name $pin}]]"
  }
  return [list $scheduled $unscheduled]
}

# Put a chain of buffers in front of an instance's input pin, placed on the instance
proc insert_buffer_chain {inst pin_name master_name count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set iterm [$inst findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  $iterm disconnect
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master "fault_chain_${pin_name}_$index"]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block "fault_chain_net_${pin_name}_$index"]
    [$buffer findITerm Y] connect $net
  }
  $iterm connect $net
}

# Find an instance by its name without escapes
proc find_instance {block name} {
  foreach inst [$block getInsts] {
    if {[plain_name [$inst getName]] eq $name} {
      return $inst
    }
  }
  error "no instance $name"
}
