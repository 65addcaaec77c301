# Gray bus skew fault case

source [file dirname [file normalize [info script]]]/../layout/common.tcl
read_db $::env(FINAL_ODB)

# Delay bit 0 of the Gray count by a chain of hold buffers before its first synchronizer stage
set flop [find_instance [ord::get_db_block] {u_timebase.u_gray_sync.sync_stage1[0]$_DFF_P_}]
insert_buffer_chain $flop D HB4xp67_ASAP7_75t_R 16
puts "fault: 16 buffers in front of [plain_name [$flop getName]]/D"
write_db $::env(FAULT_ODB)
