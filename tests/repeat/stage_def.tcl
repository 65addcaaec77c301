# Stage database as DEF
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_db $::env(DIGEST_DB)
write_def $::env(DIGEST_DEF)
