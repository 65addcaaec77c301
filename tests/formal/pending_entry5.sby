[tasks]
prove
cover
loose

[options]
prove: mode prove
prove: depth 16
cover: mode cover
cover: depth 20
loose: mode bmc
loose: depth 12

[engines]
smtbmc yices

[script]
~loose: read_slang --top collector --ignore-timing --compat vcs inv_pkg.sv collector.sv collector_intake.sv collector_map_buffer.sv collector_park.sv collector_pending.sv stubs.sv pending_props.sv
loose: read_slang -D NEXT_CYCLE_ONLY --top collector --ignore-timing --compat vcs inv_pkg.sv collector.sv collector_intake.sv collector_map_buffer.sv collector_park.sv collector_pending.sv stubs.sv pending_props.sv
prep -top collector
flatten
# Cut every register behind a clock gate to a free value, a superset of what it can hold
delete c:$driver$u_intake.head.* c:$driver$u_intake.second.* c:$driver$u_map_buffer.g_entry*.stored_*
delete c:$driver$u_park.g_port*_value c:$driver$u_pending.g_entry*.stored_*
opt_dff
setundef -undriven -anyseq

[files]
rtl/inv_pkg.sv
rtl/collector.sv
rtl/collector_intake.sv
rtl/collector_map_buffer.sv
rtl/collector_park.sv
rtl/collector_pending.sv
tests/formal/stubs.sv
tests/formal/pending_props.sv
