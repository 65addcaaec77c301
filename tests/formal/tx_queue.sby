[tasks]
prove
cover
deep

[options]
prove: mode prove
cover: mode cover
cover: depth 24
deep: mode bmc
deep: depth 24

[engines]
prove: abc pdr
cover: smtbmc yices
deep: smtbmc yices

[script]
~deep: read_slang -D SYNTHESIS --top tx_queue_harness --compat vcs inv_pkg.sv cpl_tx.sv tx_stubs.sv tx_queue_props.sv
deep: read_slang -D SYNTHESIS -D ONE_STAGE_DEEPER --top tx_queue_harness --compat vcs inv_pkg.sv cpl_tx.sv tx_stubs.sv tx_queue_props.sv
prep -top tx_queue_harness

[files]
rtl/inv_pkg.sv
rtl/cpl_tx.sv
tests/formal/tx_stubs.sv
tests/formal/tx_queue_props.sv
