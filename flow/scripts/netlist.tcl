# Netlist of a stage's database, for the gate-level benches
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
