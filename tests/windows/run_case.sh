#!/bin/sh
# One bench run at three windows a port

# Read the bench, log folder, clock and plusargs, with colons between the plusargs
bench=$1
log_dir=$2
period_ns=$3
args=$(echo "$4" | tr ':' ' ')
name=$(echo "$args" | tr -d '+' | tr ' ' ',')

# Run it as sign-off does, with the clock period last
log=$log_dir/$name.log
start=$(date +%s)
timeout 600 "$bench" +verilator+seed+1 $args +period_ns="$period_ns" > "$log" 2>&1
status=$?
seconds=$(($(date +%s) - start))
if [ $status -eq 124 ]; then
  echo "bench-windows3: $name: FAILED in $seconds s, no verdict within 600 s"
  exit 1
fi

# Judge it: the last bench line must be BENCH PASS, with no failure, error or failed assertion anywhere
verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
if [ "$verdict" = "BENCH PASS" ] && ! grep -qE '^BENCH FAIL|%Error|Assertion failed' "$log"; then
  echo "bench-windows3: $name: passed in $seconds s, $(grep -o '[0-9]* checks, [0-9]* failures, [0-9]* cycles' "$log" | tail -1)"
  exit 0
fi
echo "bench-windows3: $name: FAILED in $seconds s, ${verdict:-no verdict}: $(grep -m1 -oE '(MODEL|BENCH) ERROR .*' "$log" | cut -c1-110)"
exit 1
