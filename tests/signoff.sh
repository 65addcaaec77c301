#!/bin/bash
# Whole sign-off: the sign-off command on the final layout, beside the project's own checks and their fault cases
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}
FLOW_DIR=${FLOW_DIR:-build/flow}
PENDING=tb/pending
SIGNOFF_RECORD=${SIGNOFF_RECORD:-}
LOG_DIR=$FLOW_DIR/signoff
mkdir -p "$LOG_DIR"
failed=""
background=""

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

# A failed own check is open only if tb/pending lists it under its own key
own_check() {
  local key=$1
  shift
  if ! step "$key" "$@"; then
    if grep -q "^own:$key[[:space:]]" "$PENDING"; then
      echo "signoff: $key is open in $PENDING"
    else
      return 1
    fi
  fi
}

# Run a group of steps in the background; collect reports its failures
beside() {
  local name=$1
  shift
  echo "signoff: group $name started"
  ( "$@" ) > "$LOG_DIR/group_$name.log" 2>&1 &
  background="$background $name:$!"
}
collect() {
  local remaining=""
  for entry in $background; do
    local name=${entry%%:*}
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
      remaining="$remaining $entry"
      continue
    fi
    wait "${entry##*:}"
    local status=$?
    cat "$LOG_DIR/group_$name.log"
    if [ $status -ne 0 ]; then
      failed="$failed $(grep -o '^group-failed: .*' "$LOG_DIR/group_$name.log" | cut -d' ' -f2- | tr '\n' ' ')"
      [ -z "$(grep '^group-failed: ' "$LOG_DIR/group_$name.log")" ] && failed="$failed $name"
    fi
    echo "signoff: group $name ended"
  done
  background=$remaining
}

# Each group lists what failed on its last line
group_end() {
  if [ -n "$1" ]; then
    echo "group-failed:$1"
    return 1
  fi
}

# The sign-off command, held to its record, or renewing it with SIGNOFF_RECORD=1
release_signoff() {
  local missed=""
  local record=""
  [ -n "$SIGNOFF_RECORD" ] && record="--record"
  step signoff signoff run signoff/hollandite_inv.toml -j "$SIGNOFF_JOBS" $record || missed="$missed signoff"
  tail -3 "$LOG_DIR/signoff.log"
  step power_groups make power-groups || missed="$missed power_groups"
  cat "$LOG_DIR/power_groups.log"
  step power_groups_fault make power-groups-fault || missed="$missed power_groups_fault"
  group_end "$missed"
}

# Views, own checks and their fault cases
# Only the foreground make has walked the stage stamps, so that no two make runs rewrite one stamp at once: the
# views are built from the final folder as it stands (HANDOFF_FINAL empty).
VIEWS="HANDOFF_FINAL="
release_checks() {
  local missed=""
  step views make -j2 handoff THREADS="$THREADS" $VIEWS || missed="$missed views"
  own_check scan_shift make scan-sim THREADS="$THREADS" || missed="$missed scan_shift"
  own_check xprop make xprop-sim THREADS="$THREADS" || missed="$missed xprop"
  for check in slvt_share hold_buffer_area utilization clock_tree clock_offsets gray_skew spare_cells; do
    own_check $check make layout-checks LAYOUT_ONLY=$check || missed="$missed $check"
    grep -h "^\(PASS\|FAIL\) " "$LOG_DIR/$check.log" || true
  done
  own_check handoff_model make handoff-check THREADS="$THREADS" $VIEWS || missed="$missed handoff_model"
  own_check handoff_sdc make handoff-sdc-check THREADS="$THREADS" $VIEWS || missed="$missed handoff_sdc"
  step scan_shift_fault make scan-sim-fault THREADS="$THREADS" || missed="$missed scan_shift_fault"
  step xprop_fault make xprop-sim-fault THREADS="$THREADS" || missed="$missed xprop_fault"
  step xprop_scan_out_fault make xprop-sim-scan-out-fault THREADS="$THREADS" || missed="$missed xprop_scan_out_fault"
  step layout_fault make layout-checks-fault THREADS="$THREADS" || missed="$missed layout_fault"
  step handoff_model_fault make handoff-check-fault THREADS="$THREADS" $VIEWS || missed="$missed handoff_model_fault"
  step handoff_sdc_fault make handoff-sdc-check-fault THREADS="$THREADS" $VIEWS || missed="$missed handoff_sdc_fault"
  group_end "$missed"
}

beside release_signoff release_signoff
beside release_checks release_checks
collect

echo "signoff: failed:${failed:- none}"
[ -z "$failed" ]
