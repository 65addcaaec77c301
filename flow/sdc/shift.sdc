# Hollandite-INV scan shift mode

# Core clock, in ps like every time here; loads are in fF. Each clock port carries a 10 ns scan clock for the chains of its own domain.
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Register ring clock
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Timebase clock
create_clock -name tb_clk -period 10000 [get_ports tb_clk]
set_clock_uncertainty -setup 600 [get_clocks tb_clk]
set_clock_uncertainty -hold 10 [get_clocks tb_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}


# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM views are typical only, so their delays and setup times carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeregfile_* */fakeram*}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_check $sram_cells

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set ring [at_mean_arrival ring_clk]
set timebase [at_mean_arrival tb_clk]

# Functional ports, 2.0 ns in shift
set core_inputs [get_ports {req_in_valid req_in_data* inv_out_ready pd_count* cpl_in_valid cpl_in_data* cpl_out_ready}]
set core_outputs [get_ports {req_in_ready inv_out_valid inv_out_data* inv_out_port* cpl_in_ready cpl_out_valid cpl_out_data*}]
set_input_delay {*}$core -max 2000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_output_delay {*}$core -max 2000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 2000 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_frame}]

# Scan ports
# The scan enable has no case analysis in this mode, so its own paths are timed against its budget, and the D and SI
# inputs of the scan flops are both timed at the shift clocks.
set_input_delay {*}$core -max 2000 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 18} {incr chain} {
  set clock [expr {$chain < 16 ? $core : $chain == 16 ? $ring : $timebase}]
  set_input_delay {*}$clock -max 2000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 2000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Each reset pin is asynchronous and enters a synchronizer of its own domain. Bound it to the shorter of its domain's functional and shift periods and drop the hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]

# Register ring to core
# A ring access reaches core_clk as a synchronized request with its address and data held until the acknowledge returns. The functional bound of one core_clk period is kept.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to register ring
# The acknowledge and the held response data return through a synchronizer on ring_clk, bounded the same way.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Timebase to core
# The Gray count and the timebase reset status cross through two-flop synchronizers, with the functional bound of one core_clk period.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks core_clk]

# Scan enable to the register ring
# scan_en is timed against core_clk and also reaches the ring_clk scan flops, clock gates and scan_out gate. It changes
# only between shift cycles, so these paths are bounded by the 10 ns shift period instead of the core-to-ring bound of
# one core_clk period. Their hold check is dropped with the other core-to-ring paths above.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks ring_clk]
