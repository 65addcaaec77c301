[tasks]
prove

[options]
prove: mode prove
prove: depth 8

[engines]
smtbmc yices

[script]
read_slang --top hollandite_inv --ignore-timing --compat vcs --blackboxed-module inv_reset_sync --blackboxed-module inv_sync --blackboxed-module req_rx --blackboxed-module req_fifo --blackboxed-module window_array --blackboxed-module regs --blackboxed-module ring_node --blackboxed-module timebase --blackboxed-module issue --blackboxed-module cpl_tx --blackboxed-module timeout inv_pkg.sv collector.sv collector_intake.sv collector_map_buffer.sv collector_park.sv collector_pending.sv cpl_tx.sv inv_reset_sync.sv inv_sync.sv issue.sv regs.sv req_fifo.sv req_rx.sv ring_node.sv scoreboard.sv timebase.sv timeout.sv window_array.sv hollandite_inv.sv stubs.sv init_ready_props.sv
# Every unit but the scoreboard and the collector drives free values
cutpoint -blackbox
prep -top hollandite_inv
flatten
# Cut every register behind a clock gate to a free value, a superset of what it can hold
delete c:$driver$u_scoreboard.head.* c:$driver$u_scoreboard.second.*
delete c:$driver$u_collector.u_intake.head.* c:$driver$u_collector.u_intake.second.*
delete c:$driver$u_collector.u_map_buffer.g_entry*.stored_* c:$driver$u_collector.u_park.g_port*_value
delete c:$driver$u_collector.u_pending.g_entry*.stored_*
opt_dff
setundef -undriven -anyseq

[files]
rtl/inv_pkg.sv
rtl/collector.sv
rtl/collector_intake.sv
rtl/collector_map_buffer.sv
rtl/collector_park.sv
rtl/collector_pending.sv
rtl/cpl_tx.sv
rtl/inv_reset_sync.sv
rtl/inv_sync.sv
rtl/issue.sv
rtl/regs.sv
rtl/req_fifo.sv
rtl/req_rx.sv
rtl/ring_node.sv
rtl/scoreboard.sv
rtl/timebase.sv
rtl/timeout.sv
rtl/window_array.sv
rtl/hollandite_inv.sv
tests/formal/stubs.sv
tests/formal/init_ready_props.sv
