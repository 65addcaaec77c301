# Hollandite-INV functional mode

# Core clock, in ps like every time here; loads are in fF
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

# Register ring clock
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 240 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Timebase clock
create_clock -name tb_clk -period 20000 [get_ports tb_clk]
set_clock_uncertainty -setup 600 [get_clocks tb_clk]
set_clock_uncertainty -hold 10 [get_clocks tb_clk]

# Propagate clocks once the tree exists
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Functional mode has the scan enable low, so every scan flop takes D and the clock gates follow their enables.
set_case_analysis 0 [get_ports scan_en]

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

# Request in
set_input_delay {*}$core -max 500 [get_ports {req_in_valid req_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {req_in_valid req_in_data*}]
set_output_delay {*}$core -max 500 [get_ports req_in_ready]
set_output_delay {*}$core -min 0 [get_ports req_in_ready]

# Invalidate out
set_output_delay {*}$core -max 445 [get_ports {inv_out_valid inv_out_data* inv_out_port*}]
set_output_delay {*}$core -min 0 [get_ports {inv_out_valid inv_out_data* inv_out_port*}]
set_input_delay {*}$core -max 445 [get_ports inv_out_ready]
set_input_delay {*}$core -min 0 [get_ports inv_out_ready]

# Posted-drain counts
set_input_delay {*}$core -max 610 [get_ports pd_count*]
set_input_delay {*}$core -min 0 [get_ports pd_count*]

# Completion in
set_input_delay {*}$core -max 445 [get_ports {cpl_in_valid cpl_in_data*}]
set_input_delay {*}$core -min 0 [get_ports {cpl_in_valid cpl_in_data*}]
set_output_delay {*}$core -max 445 [get_ports cpl_in_ready]
set_output_delay {*}$core -min 0 [get_ports cpl_in_ready]

# Completion out
set_output_delay {*}$core -max 555 [get_ports {cpl_out_valid cpl_out_data*}]
set_output_delay {*}$core -min 0 [get_ports {cpl_out_valid cpl_out_data*}]
set_input_delay {*}$core -max 555 [get_ports cpl_out_ready]
set_input_delay {*}$core -min 0 [get_ports cpl_out_ready]

# Register ring
set_input_delay {*}$ring -max 3600 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 3600 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0 [get_ports {ring_out_data* ring_out_frame}]

# Scan ports, idle in this mode
# The case analysis above holds scan_en low here. Its delays serve the flow, which frees it to repair its hold.
set_input_delay {*}$core -max 610 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
for {set chain 0} {$chain < 18} {incr chain} {
  set clock [expr {$chain < 16 ? $core : $chain == 16 ? $ring : $timebase}]
  set_input_delay {*}$clock -max 610 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$clock -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$clock -max 555 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$clock -min 0 [get_ports "scan_out\[$chain\]"]
}

# Resets
# Each reset pin is asynchronous and enters a synchronizer of its own domain. Bound it to one period of that domain and drop the hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
set_max_delay 8000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
set_max_delay 20000 -ignore_clock_latency -from [get_ports tb_rst_n]
set_false_path -hold -from [get_ports tb_rst_n]

# Register ring to core
# A ring access reaches core_clk as a synchronized request with its address and data held until the acknowledge returns. One core_clk period settles the held data before the request is seen.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# Core to register ring
# The acknowledge and the held response data return through a synchronizer on ring_clk, bounded the same way.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Timebase to core
# The Gray count and the timebase reset status cross through two-flop synchronizers. One core_clk period keeps the skew across the Gray bus under one core cycle.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks tb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks tb_clk] -to [get_clocks core_clk]
