# Threshold-flavour recovery on the routed layout
source [file dirname [info script]]/common.tcl
set started [clock seconds]

# Read the cells at SS, FF and TT, and the SRAMs
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [concat $::env(SS_LIBS) $::env(FF_LIBS) $::env(TT_LIBS) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(FLOW_DIR)/eco/$::env(DESIGN_NAME).odb
set block [ord::get_db_block]
utl::report "Recovery: read $::env(FLOW_DIR)/eco/$::env(DESIGN_NAME).odb"

# Define the functional mode at SS and FF
# Each SDC is read while only its own mode's SS and FF scenes exist, as in the ECO and shift sessions, so that its
# ports count from the same reference registers.
set ::clock_tree_built 1
set_mode func
define_scene func_SS -mode func -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
define_scene func_FF -mode func -liberty [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
read_constraints $::env(SDC_FUNC)

# Define the shift mode at SS and FF
# The sign-off helper that both SDCs source keeps one list of ports with a reference pin for the whole session, and
# would refuse the shift mode's delays as replacements. Empty it: the shift delays belong to another mode and replace
# nothing.
set_mode shift
define_scene shift_SS -mode shift -liberty [concat $::env(SS_LIBS) $::env(MACRO_LIBS)]
define_scene shift_FF -mode shift -liberty [concat $::env(FF_LIBS) $::env(MACRO_LIBS)]
set ::clock_arrival::referenced {}
read_constraints $::env(SDC_SHIFT)

# Add the functional mode at TT for power
define_scene func_TT -mode func -liberty [concat $::env(TT_LIBS) $::env(MACRO_LIBS)]

# Read the ECO stage's parasitics at every scene
# The ECO extracted them before its swaps, which keep every wire, so they fit this database.
set spef $::env(FLOW_DIR)/eco/$::env(DESIGN_NAME).spef
foreach scene {func_SS func_FF shift_SS shift_FF func_TT} {
  read_spef -corner $scene $spef
}
utl::report "Recovery: loaded in [expr {[clock seconds] - $started}] s"

# Give the global router its grid again; without it a swap of a routed cell crashes in its callback
start_routing_grid

# Measure slack, leakage and flavours
proc worst_slack {scene delay} {
  set paths [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    utl::error FLW 90 "no $delay paths at $scene"
  }
  return [get_property [lindex $paths 0] slack]
}

proc measure {} {
  set figures {}
  foreach scene {func_SS func_FF func_TT shift_SS shift_FF} {
    dict set figures setup_$scene [worst_slack $scene max]
    dict set figures hold_$scene [worst_slack $scene min]
  }

  # Read leakage from the power report, in watts
  sta::redirect_string_begin
  report_power -scene func_TT -digits 6
  set text [sta::redirect_string_end]
  foreach group {Macro Total} {
    if {![regexp -line "^$group\\s+\\S+\\s+\\S+\\s+(\\S+)" $text -> leakage]} {
      utl::error FLW 91 "cannot read the $group leakage from report_power"
    }
    dict set figures leakage_[string tolower $group]_mw [expr {$leakage * 1e3}]
  }

  # Count cells and area by flavour; macros, taps and fill stay out
  set areas {SL 0.0 L 0.0 R 0.0}
  set counts {SL 0 L 0 R 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
    if {![regexp {_(SL|L|R)$} [$master getName] -> flavour]} continue
    dict set areas $flavour [expr {[dict get $areas $flavour] + [to_um [$master getWidth]] * [to_um [$master getHeight]]}]
    dict incr counts $flavour
  }
  dict for {flavour count} $counts {
    dict set figures cells_$flavour $count
  }
  dict set figures slvt_area_pct [expr {100.0 * [dict get $areas SL] / ([dict get $areas SL] + [dict get $areas L] + [dict get $areas R])}]
  dict set figures slew_violations [sta::max_slew_violation_count]
  dict set figures cap_violations [sta::max_capacitance_violation_count]
  return $figures
}

set before [measure]
utl::report "Recovery: before, [join [lmap {key value} $before {format "%s %s" $key [expr {[string is integer $value] ? $value : [format %.3f $value]}]}] {, }]"

# Set the guards
# Setup at SS may not fall below its starting value or the ECO's margin, whichever is larger; hold at FF may not fall
# below the ECO's guard. A path counts as broken 0.001 ps under its floor, so that the rounding of the reported
# starting slack is not taken for a loss.
set guards {}
foreach mode {func shift} {
  lappend guards ${mode}_SS max [expr {max([dict get $before setup_${mode}_SS], $::env(ECO_SETUP_MARGIN)) - 0.001}]
  lappend guards ${mode}_FF min [expr {$::env(ECO_HOLD_GUARD) - 0.001}]
}
utl::report "Recovery: least slack allowed, [join [lmap {scene delay floor} $guards {format "%s %s %.3f ps" [dict get {max setup min hold} $delay] $scene $floor}] {, }]"

# List the cells that may move
# Clock-tree cells, clock gates, the SRAM clock pairs, cells that drive a clock and dont_touch cells stay as they are.
set candidates {}
set kept {clock 0 dont_touch 0 slowest 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} continue
  if {![regexp {_(SL|L)$} [$master getName]]} {
    dict incr kept slowest
    continue
  }
  if {[$inst isDoNotTouch]} {
    dict incr kept dont_touch
    continue
  }
  set clock [expr {[regexp {^(clkbuf|clkload|delaybuf|clkoffset)} [$inst getName]] || [string match ICG* [$master getName]]}]
  foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
    if {[sta::is_clock $pin]} {
      set clock 1
    }
  }
  if {$clock} {
    dict incr kept clock
    continue
  }
  lappend candidates [$inst getName]
}
utl::report "Recovery: [llength $candidates] SLVT and LVT cells may move; kept [join [lmap {key value} $kept {format "%d %s" $value $key}] {, }]"

# Note every cell's master, place and connections, which the pass must keep
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [list [$inst getMaster] [$inst getLocation] [lmap iterm [$inst getITerms] {$iterm getNet}]]
}

# Name the cells on paths that break a guard, with the loads on those paths' nets
# A swapped load changes the pin capacitance on its net, so it can slow a path it is not on. So can a swapped cell
# in the fan-in of a side input: the timer carries the worst slew of all inputs to a gate's output. With levels
# above zero, the cells that many levels into the fan-in of each path count too.
proc guard_breakers {guards levels} {
  set names {}
  set paths 0
  foreach {scene delay floor} $guards {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $floor \
                    -group_path_count 10000 -endpoint_path_count 1] {
      incr paths
      if {$paths <= 3} {
        utl::report [format "Recovery:     %s %s %s to %s, %.3f ps" $scene $delay [get_full_name [get_property $path startpoint]] \
          [get_full_name [get_property $path endpoint]] [get_property $path slack]]
      }
      set pins [lmap point [get_property $path points] {get_property $point pin}]
      foreach pin $pins {
        if {![get_property $pin is_port]} {
          lappend names [get_full_name [get_cells -of_objects $pin]]
        }
        foreach load [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == input"] {
          lappend names [get_full_name [get_cells -of_objects $load]]
        }
      }
      if {$levels > 0} {
        foreach cell [get_fanin -to $pins -levels $levels -only_cells] {
          lappend names [get_full_name $cell]
        }
      }
    }
  }
  return [list $paths [lsort -unique $names]]
}

# Name the drivers of the nets with a pin over its slew or capacitance limit, and the cells that many levels into
# their fan-in
# A slower driver slews its net more, and a slower cell upstream slews the driver's input.
proc electrical_breakers {levels} {
  sta::redirect_string_begin
  report_check_types -max_slew -max_capacitance -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+ \(VIOLATED\)} $line -> name] && [string first / $name] >= 0} {
      lappend pins [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    }
  }
  set names {}
  set drivers {}
  foreach pin [lsort -unique $pins] {
    foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
      lappend names [get_full_name [get_cells -of_objects $driver]]
      lappend drivers $driver
    }
  }
  if {$levels > 0 && [llength $drivers]} {
    foreach cell [get_fanin -to $drivers -levels $levels -only_cells] {
      lappend names [get_full_name $cell]
    }
  }
  return [list [llength $pins] [lsort -unique $names]]
}

# Swap one flavour slower in rounds, from the cells with the most setup slack down
# Each round swaps every cell whose worst setup slack lies that far above its floor, then undoes the swaps on every
# path that breaks a guard and keeps those cells out of later rounds. Where a broken path holds no swap, the search
# widens into its fan-in, up to 16 levels; a round still broken then is undone whole. A second sweep retries the
# cells kept out: most of them were undone only for sharing a path with the swaps that broke it.
set setup_floor [lindex $guards 2]
foreach thresholds {{150 80 40 20 10} {40 20 10}} {
  set left_out {}
  foreach threshold $thresholds {
    # Pick the cells before swapping any, so that the slacks come from one timing update
    set round {}
    foreach name $candidates {
      if {[dict exists $left_out $name]} continue
      set master_name [[[$block findInst $name] getMaster] getName]
      if {![regexp {_(SL|L)$} $master_name]} continue
      set slack 1e30
      foreach pin [get_pins -of_objects [get_cells $name]] {
        set pin_slack [get_property $pin slack_max]
        if {[string is double -strict $pin_slack]} {
          set slack [expr {min($slack, $pin_slack)}]
        }
      }
      if {$slack >= $setup_floor + $threshold} {
        dict set round $name $master_name
      }
    }

    # Swap them
    dict for {name master_name} $round {
      regexp {^(.*)_(SL|L)$} $master_name -> stem flavour
      replace_cell $name ${stem}_[dict get {SL L L R} $flavour]
    }
    utl::report "Recovery: round at $threshold ps, swapped [dict size $round] cells, [expr {[clock seconds] - $started}] s"

    # Undo the swaps that break a guard
    set levels 0
    while {$levels <= 16} {
      lassign [guard_breakers $guards $levels] paths names
      set undone 0
      foreach name $names {
        if {[dict exists $round $name]} {
          replace_cell $name [dict get $round $name]
          dict unset round $name
          dict set left_out $name 1
          incr undone
        }
      }
      utl::report "Recovery:   $paths paths break a guard, undid $undone swaps within $levels fan-in levels"
      if {!$paths} break
      if {!$undone} {
        set levels [expr {max(2, 2 * $levels)}]
      }
    }

    # Undo the swaps that drive a pin over its slew or capacitance limit
    set levels 0
    while {!$paths && $levels <= 8} {
      lassign [electrical_breakers $levels] violations names
      if {!$violations} break
      set undone 0
      foreach name $names {
        if {[dict exists $round $name]} {
          replace_cell $name [dict get $round $name]
          dict unset round $name
          dict set left_out $name 1
          incr undone
        }
      }
      utl::report "Recovery:   $violations pins over a slew or capacitance limit, undid $undone swaps within $levels fan-in levels"
      if {!$undone} {
        set levels [expr {max(1, 2 * $levels)}]
      }
    }
    if {!$paths && $levels > 8} {
      set paths $violations
    }
    if {$paths} {
      utl::warn FLW 92 "round at $threshold ps left $paths paths under a guard; undoing its [dict size $round] swaps"
      dict for {name master_name} $round {
        replace_cell $name $master_name
        dict set left_out $name 1
      }
      set round {}
    }
    utl::report "Recovery: round at $threshold ps kept [dict size $round] swaps, [expr {[clock seconds] - $started}] s"
  }
}

# Stop if anything moved or changed its wiring or footprint
set moved {SL_L 0 SL_R 0 L_R 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $original $name]} {
    utl::error FLW 93 "the recovery added $name"
  }
  lassign [dict get $original $name] master location nets
  if {[$inst getLocation] ne $location} {
    utl::error FLW 94 "the recovery moved $name"
  }
  if {[lmap iterm [$inst getITerms] {$iterm getNet}] ne $nets} {
    utl::error FLW 95 "the recovery rewired $name"
  }
  if {[$inst getMaster] ne $master} {
    if {[[$inst getMaster] getWidth] != [$master getWidth]} {
      utl::error FLW 96 "the recovery changed the footprint of $name"
    }
    regexp {_(SL|L|R)$} [$master getName] -> from
    regexp {_(SL|L|R)$} [[$inst getMaster] getName] -> to
    dict incr moved ${from}_$to
  }
}
if {[dict size $original] != [llength [$block getInsts]]} {
  utl::error FLW 97 "the recovery removed cells"
}

# Stop if a guard is broken after all
lassign [guard_breakers $guards 0] paths names
if {$paths} {
  utl::error FLW 98 "$paths paths break a guard after the recovery"
}
set after [measure]
foreach kind {slew cap} {
  if {[dict get $after ${kind}_violations] > [dict get $before ${kind}_violations]} {
    utl::error FLW 99 "the recovery left [dict get $after ${kind}_violations] $kind violations, against [dict get $before ${kind}_violations]"
  }
}

# Write the swaps, the summary and the database
set stem $::env(STAGE_DIR)/$::env(DESIGN_NAME)
set file [open $::env(STAGE_DIR)/swaps.txt w]
foreach inst [$block getInsts] {
  if {[$inst getMaster] ne [lindex [dict get $original [$inst getName]] 0]} {
    puts $file "[$inst getName] [[$inst getMaster] getName]"
  }
}
close $file
set file [open $::env(STAGE_DIR)/summary.rpt w]
puts $file [format "%-20s %12s %12s" figure before after]
foreach key [dict keys $before] {
  set values [lmap figures [list $before $after] {dict get $figures $key}]
  puts $file [format "%-20s %12s %12s" $key {*}[lmap value $values {expr {[string is integer $value] ? $value : [format %.3f $value]}}]]
}
dict for {key value} $moved {
  puts $file [format "%-20s %12d" moved_$key $value]
}
puts $file [format "%-20s %12d" seconds [expr {[clock seconds] - $started}]]
close $file
utl::report [string trimright [read [set file [open $::env(STAGE_DIR)/summary.rpt]]]]
close $file
write_db $stem.odb
utl::report "Recovery: wrote $stem.odb in [expr {[clock seconds] - $started}] s"
