# Hand-off constraints of one mode
source [file dirname [info script]]/common.tcl
set mode $::env(HANDOFF_MODE)
set mode_sdc $::env(HANDOFF_MODE_SDC)
set stem $::env(HANDOFF_FROM)/$::env(DESIGN_NAME)
set output $::env(HANDOFF_SDC)

# Read the SS views alone, as the SS session of sign-off does
# With TT and FF loaded too, the helper takes the register nearest the mean at every corner, and on the 1.0 layout that
# moved the port slacks at SS by up to 1.3 ps in shift mode.
read_timing_views

# Open the final layout
read_db $stem.odb
read_spef $stem.spef

# Resolve the port budgets on the built tree
set ::clock_tree_built 1
read_constraints $mode_sdc

# Write the constraints as the timer holds them
write_sdc -no_timestamp $output.raw
set file [open $output.raw]
set text [read -nonewline $file]
close $file
file delete $output.raw

# Reject a budget that is not tied to a register's clock pin
# Every budget of the flow's constraints counts from the mean arrival. Without a propagated tree the helper gives the
# clock alone, and the budget would silently count from the ideal edge.
set budgets 0
set pins {}
foreach line [split $text \n] {
  if {![regexp {^set_(input|output)_delay } $line]} continue
  if {![regexp {\-clock \[get_clocks \{(\S+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    utl::error FLW 110 "$mode_sdc: a budget has no reference pin after write_sdc: $line"
  }
  incr budgets
  dict set pins $clock $pin 1
}
if {!$budgets} {
  utl::error FLW 111 "$mode_sdc: write_sdc wrote no port budget"
}

# Reject any command of the mode's SDC that write_sdc left out
set file [open $mode_sdc]
set mode_text [regsub -all -line {^\s*#.*$} [read $file] ""]
close $file
foreach command [lsort -unique [regexp -all -inline {\m(?:create|set)_[a-z_]+\M} $mode_text]] {
  if {![regexp -line "^$command\\M" $text]} {
    utl::error FLW 112 "$mode_sdc: write_sdc wrote no $command"
  }
}

# Write the file with its units and the registers that the budgets count from
set file [open $output.new w]
puts $file "# $::env(DESIGN_NAME) $mode mode, with the port budgets resolved on [file normalize $stem].odb"
puts $file "# Each budget counts from the clock pin of the register nearest the mean clock arrival at SS. Sign-off picks"
puts $file "# the register again at TT and FF, so slacks there can differ from its figures by a few ps."
puts $file "# Reference registers:"
dict for {clock registers} $pins {
  puts $file "#   $clock: [join [dict keys $registers] {, }]"
}
puts $file "set_units -time ps -capacitance fF"
puts $file $text
close $file
file rename -force $output.new $output
utl::report "handoff sdc: $mode: $budgets port budgets on [dict size $pins] clocks, written to $output"
