[tasks]
prove

[options]
prove: mode prove
prove: depth 8

[engines]
smtbmc yices

[script]
read_slang --top timeout --ignore-timing --compat vcs inv_pkg.sv timeout.sv spacing_props.sv
prep -top timeout

[files]
rtl/inv_pkg.sv
rtl/timeout.sv
tests/formal/spacing_props.sv
