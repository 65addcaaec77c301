#!/bin/sh
# Done decode fault run

# Read the bench, log folder, clock, watchdog and case
bench=$1
log_dir=$2
period_ns=$3
limit_ns=$4
set -- $(echo "$5" | tr ':' ' ')
path=$1
line=$2
input=$3
change=$4

# Name the fault
case $change in
  0) what="stuck at 0" ;;
  1) what="stuck at 1" ;;
  inv) what="inverted" ;;
  *) echo "bench-faults: unknown change '$change' in $path:$line:$input:$change"; exit 1 ;;
esac
case $input in
  line) name="done$path line $line $what" ;;
  high | low) name="done$path line $line, $input input $what" ;;
  *) echo "bench-faults: unknown input '$input' in $path:$line:$input:$change"; exit 1 ;;
esac

# Run test=timeout with the fault on
log=$log_dir/done${path}_line${line}_${input}_${change}.log
start=$(date +%s)
"$bench" +verilator+seed+1 +test=timeout +limit_ns="$limit_ns" +decode_path="$path" +decode_line="$line" \
  +decode_pin="$input" +decode_value="$change" +period_ns="$period_ns" > "$log" 2>&1
seconds=$(($(date +%s) - start))

# Judge the run: 0 when the done decode check fails, 2 when only another check fails, 1 when nothing fails
if tail -5 "$log" | grep -qx "BENCH PASS"; then
  echo "bench-faults: $name: passed in $seconds s, not caught"
  exit 1
fi
if grep -q "CHECK done decode failed: done$path" "$log"; then
  echo "bench-faults: $name: caught in $seconds s, $(grep -m1 -o 'CHECK done decode failed.*' "$log" | cut -c1-90)"
  exit 0
fi
echo "bench-faults: $name: failed in $seconds s on $(grep -m1 -o 'ERROR .*' "$log" | cut -c1-80)"
exit 2
