# Router's check of the ECO 1 boxes
read_db $::env(ECO1_CHECK_DB)
set index 0
foreach box $::env(ECO1_CHECK_BOXES) {
  puts "eco1 check: box $index, $box"
  drt::check_drc -box $box -output_file $::env(ECO1_CHECK_STEM)_$index.rpt -marker_name eco1_check_$index
  incr index
}
