#!/bin/bash
# Whole sign-off: the sign-off command on the final layout, then the project's own checks and their fault cases
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
CONFIG=signoff/hollandite_inv.toml
PENDING=signoff/pending
LOG_DIR=${FLOW_DIR:-build/flow}/signoff
mkdir -p "$LOG_DIR"
failed=""

# Report a step and keep going
step() {
  local name=$1
  shift
  echo "signoff: $name: $*"
  local start=$(date +%s)
  if "$@" > "$LOG_DIR/$name.log" 2>&1; then
    echo "signoff: $name passed in $(( $(date +%s) - start )) s"
    return 0
  fi
  echo "signoff: $name FAILED in $(( $(date +%s) - start )) s (log $LOG_DIR/$name.log)"
  tail -5 "$LOG_DIR/$name.log"
  return 1
}

# A failed own check is open only if signoff/pending lists it under its own key
own_check() {
  local key=$1
  shift
  if ! step "$key" "$@"; then
    if grep -q "^own:$key[[:space:]]" "$PENDING"; then
      echo "signoff: $key is open in $PENDING"
    else
      failed="$failed $key"
    fi
  fi
}

# Run the sign-off command on everything and record its figures
step signoff signoff run $CONFIG -j "$THREADS" --record || failed="$failed signoff"
tail -3 "$LOG_DIR/signoff.log"

# Run the project's own checks
own_check scan_shift make scan-sim THREADS="$THREADS"
own_check xprop make xprop-sim THREADS="$THREADS"
for check in slvt_share hold_buffer_area utilization clock_tree clock_offsets gray_skew; do
  own_check $check make layout-checks LAYOUT_ONLY=$check
  grep -h "^\(PASS\|FAIL\) " "$LOG_DIR/$check.log" || true
done

own_check handoff_model make handoff-check THREADS="$THREADS"

# Show that each own check fails on its fault case
step scan_shift_fault make scan-sim-fault THREADS="$THREADS" || failed="$failed scan_shift_fault"
step xprop_fault make xprop-sim-fault THREADS="$THREADS" || failed="$failed xprop_fault"
step layout_fault make layout-checks-fault THREADS="$THREADS" || failed="$failed layout_fault"
step handoff_model_fault make handoff-check-fault THREADS="$THREADS" || failed="$failed handoff_model_fault"

echo "signoff: failed:${failed:- none}"
[ -z "$failed" ]
