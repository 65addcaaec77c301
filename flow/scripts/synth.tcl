# Synthesis
yosys -import

set out_dir $::env(STAGE_DIR)
set top $::env(DESIGN_NAME)

# Read cells and macros as black boxes
foreach lib [concat $::env(SS_LIBS) $::env(MACRO_LIBS)] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set slang_args [list -j $::env(THREADS) --top $top --ignore-assertions -D SYNTHESIS]
foreach parameter $::env(SYNTH_PARAMETERS) {
  lappend slang_args -G $parameter
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
hierarchy -check -top $top

# Map generic logic, with fast adders (SYNTH_EXTRA_MAP)
# Keep every register of the RTL as its own flop, under its own name, so that the final netlist pairs
# register by register with the RTL (sign-off's rtl check). The steps of synth, written out with:
# - no FSM recoding, which renumbers state registers under their old names;
# - no merging of equal registers (keep on every flop, set again wherever new flops appear): a merged
#   flop takes the name of a port wire, such as log_entry for u_timeout.finish_last_tag;
# - -keepdc, so that a register loaded only with constants stays a register;
# - memory -nordff -nowiden: merging a read address register into its memory made a second, unnamed
#   copy of it after mapping (u_regs.log_head), and widening joined the ring node's two refusal
#   entries into one word, named refusal_addr[0][0..31].
set keep_flops {yosys "setattr -set keep 1 t:\$dff t:\$adff t:\$dffe t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$dffsr t:\$dffsre t:\$aldff t:\$aldffe t:\$_*DFF*"}
eval $keep_flops
yosys proc
check
flatten
opt_expr -keepdc
opt_clean
check
opt -nodffe -nosdff -keepdc
opt -keepdc
wreduce -keepdc
peepopt
opt_clean
alumacc
share
opt -keepdc
memory -nomap -nordff -nowiden
opt_clean
eval $keep_flops
opt -fast -full -keepdc
memory_map
eval $keep_flops
opt -full -keepdc
techmap -map +/techmap.v {*}[concat {*}[lmap map $::env(SYNTH_EXTRA_MAP) {list -map $map}]]
eval $keep_flops
opt -fast -keepdc
hierarchy -check
stat
check

# Check that every SRAM of the design is there, as a black box from its Liberty
foreach macro $::env(MACROS) {
  if {![llength [tee -q -s result.string select -list t:$macro]]} {
    error "no instance of $macro"
  }
}
chformal -remove
opt -purge -keepdc

# Name each flop after its output wire
splitnets
yosys rename -wire {t:$_*DFF*}
yosys "setattr -unset keep t:\$_*DFF*"

# Map flops to cells that have a scan twin
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt
setundef -zero

# Map logic for the core clock at the slow corner
set constraints $out_dir/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(SYNTH_DRIVER)"
puts $file "set_load $::env(SYNTH_LOAD_FF)"
close $file
set liberty_args {}
foreach lib $::env(SS_LIBS) {
  lappend liberty_args -liberty $lib
}
abc -script $::env(SYNTH_ABC_SCRIPT) {*}$liberty_args {*}$dont_use -constr $constraints -D $::env(SYNTH_PERIOD_PS)
splitnets
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -singleton -hicell {*}$::env(TIE_HI) -locell {*}$::env(TIE_LO)
insbuf -buf {*}$::env(SYNTH_BUFFER)

# Stop on unmapped cells, flops without a scan twin and clock gates not from the RTL wrapper
yosys check -assert -mapped
set unwanted [tee -q -s result.string select -list {t:$*} t:DFFHQx4* t:DFFLQx4* t:DFFASRHQN* t:DHL* t:DLL*]
set unwanted [concat $unwanted [tee -q -s result.string select -list t:ICG* t:ICGx1_ASAP7_75t_R %d]]
if {[llength $unwanted]} {
  error "cells that the flow cannot take: [lrange $unwanted 0 9]"
}

# Report cells, flops and area
foreach lib $::env(MACRO_LIBS) {
  lappend liberty_args -liberty $lib
}
tee -q -o $out_dir/synth_stat.txt stat {*}$liberty_args
set cells [llength [tee -q -s result.string select -list t:*]]
set flops [llength [tee -q -s result.string select -list t:DFF*]]
set cell_area 0.0
set file [open $out_dir/synth_stat.txt]
foreach line [split [read $file] "\n"] {
  if {[regexp {^\s+\d+\s+([0-9.eE+]+)\s+(\S+_ASAP7_75t_\S+)$} $line -> area cell]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
close $file
set file [open $out_dir/synth_stat.txt a]
puts $file [format "\ncells %d\nflops %d\ncell_area_um2 %.1f" $cells $flops $cell_area]
close $file

write_verilog -noattr -noexpr -nohex -nodec $out_dir/$top.synth.v
