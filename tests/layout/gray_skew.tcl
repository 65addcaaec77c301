# Skew of the Gray count at its synchronizer in core_clk

source [file dirname [file normalize [info script]]]/common.tcl

load_final_timing

# Return the instances that an output pin reaches through buffers and inverters, as {instance pin} pairs
proc fanout_through_buffers {iterm} {
  set reached {}
  set nets [list [$iterm getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL"} continue
    foreach sink [$net getITerms] {
      if {![$sink isInputSignal]} continue
      set inst [$sink getInst]
      if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend reached [list $inst [[$sink getMTerm] getName]]
      }
    }
  }
  return $reached
}

# Return the core_clk flops whose D pin an instance's outputs reach
proc first_stages {inst core_flops} {
  set stages {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    foreach sink [fanout_through_buffers $iterm] {
      lassign $sink target pin
      if {$pin eq "D" && [dict exists $core_flops [plain_name [$target getName]]]} {
        lappend stages $target
      }
    }
  }
  return [lsort -unique $stages]
}

set core_flops [dict create]
foreach cell [all_registers -clock core_clk -cells -edge_triggered] {
  dict set core_flops [get_full_name $cell] 1
}

# Find the Gray register: the tb_clk flops of the timebase named gray_*. Synthesis merges bit 15 of the count with the same bit of gray_binary and keeps that name.
set gray_bits {}
foreach cell [all_registers -clock tb_clk -cells -edge_triggered] {
  if {[string match u_timebase.gray_* [get_full_name $cell]]} {
    lappend gray_bits [sta::sta_to_db_inst $cell]
  }
}
puts "gray_skew: [llength $gray_bits] tb_clk registers named u_timebase.gray_*"

# Trace each bit to its first and second synchronizer stage
set report_path $::env(LAYOUT_DIR)/gray_skew.rpt
set file [open $report_path w]
puts $file "# Gray register bit, first-stage flop, second-stage flop, late arrival at the first-stage D pin at SS (ps)"
set found 0
set problems {}
set arrivals {}
foreach bit $gray_bits {
  set bit_name [plain_name [$bit getName]]
  set stages [first_stages $bit $core_flops]
  if {[llength $stages] != 1} {
    lappend problems "$bit_name reaches [llength $stages] core_clk flops"
    continue
  }
  set stage [lindex $stages 0]
  set stage_name [plain_name [$stage getName]]
  set seconds [first_stages $stage $core_flops]
  if {[llength $seconds] != 1} {
    lappend problems "$stage_name feeds [llength $seconds] core_clk flops"
  }

  # Take the later of the rise and fall arrivals launched by tb_clk
  set arrival ""
  dict for {key values} [pin_arrivals [get_pins $stage_name/D] SS] {
    if {[lindex $key 0] ne "tb_clk"} continue
    foreach value [list [lindex $values 1] [lindex $values 3]] {
      if {[string is double -strict $value] && ($arrival eq "" || $value > $arrival)} {
        set arrival $value
      }
    }
  }
  if {$arrival eq ""} {
    error "no tb_clk arrival at $stage_name/D"
  }
  incr found
  lappend arrivals $arrival
  puts $file [format "%s %s %s %.1f" $bit_name $stage_name [plain_name [[lindex $seconds 0] getName]] $arrival]
  puts [format "gray_skew: %s -> %s, %.1f ps" $bit_name $stage_name $arrival]
}
close $file
foreach problem $problems {
  puts "gray_skew: $problem"
}
puts "gray_skew: found $found first-stage flops, listed in $report_path"

if {$found != 16 || [llength $problems]} {
  verdict gray_skew 0 "found:$found/16" <1111ps
  finish
}
set skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
verdict gray_skew [expr {$skew < 1111.0}] [format %.1fps $skew] <1111ps
finish
