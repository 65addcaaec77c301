# Clock tree fault case

source [file dirname [file normalize [info script]]]/../layout/common.tcl
read_db $::env(FINAL_ODB)

# Delay the clock of one unscheduled flop by a chain of hold buffers
set flop [find_instance [ord::get_db_block] {u_timebase.gray_seen[0]$_DFF_P_}]
insert_buffer_chain $flop CLK HB4xp67_ASAP7_75t_R 6
puts "fault: 6 buffers in front of [plain_name [$flop getName]]/CLK"
write_db $::env(FAULT_ODB)
