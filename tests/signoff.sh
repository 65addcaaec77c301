#!/bin/bash
# Whole sign-off of release 1.0 and ECO 1: the sign-off command on each final layout, then the project's own checks and
# their fault cases
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
SIGNOFF_JOBS=${SIGNOFF_JOBS:-6}
FLOW_DIR=${FLOW_DIR:-build/flow}
PENDING=signoff/pending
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

# A failed own check is open only if signoff/pending lists it under its own key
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

# Sign-off command on release 1.0, held to its record
release_signoff() {
  local missed=""
  step signoff signoff run signoff/hollandite_inv.toml -j "$SIGNOFF_JOBS" || missed="$missed signoff"
  tail -3 "$LOG_DIR/signoff.log"
  group_end "$missed"
}

# Own checks of release 1.0 and their fault cases
release_checks() {
  local missed=""
  own_check scan_shift make scan-sim THREADS="$THREADS" || missed="$missed scan_shift"
  own_check xprop make xprop-sim THREADS="$THREADS" || missed="$missed xprop"
  for check in slvt_share hold_buffer_area utilization clock_tree clock_offsets gray_skew; do
    own_check $check make layout-checks LAYOUT_ONLY=$check || missed="$missed $check"
    grep -h "^\(PASS\|FAIL\) " "$LOG_DIR/$check.log" || true
  done
  own_check handoff_model make handoff-check THREADS="$THREADS" $RELEASE_VIEWS || missed="$missed handoff_model"
  step scan_shift_fault make scan-sim-fault THREADS="$THREADS" || missed="$missed scan_shift_fault"
  step xprop_fault make xprop-sim-fault THREADS="$THREADS" || missed="$missed xprop_fault"
  step layout_fault make layout-checks-fault THREADS="$THREADS" || missed="$missed layout_fault"
  step handoff_model_fault make handoff-check-fault THREADS="$THREADS" $RELEASE_VIEWS || missed="$missed handoff_model_fault"
  group_end "$missed"
}

# Sign-off command on ECO 1, renewing its record
eco1_signoff() {
  local missed=""
  step eco1_signoff signoff run signoff/hollandite_inv_eco1.toml -j "$SIGNOFF_JOBS" --record || missed="$missed eco1_signoff"
  tail -3 "$LOG_DIR/eco1_signoff.log"
  group_end "$missed"
}

# Own checks of ECO 1 and their fault cases: scan_out must read 0 in functional mode
eco1_checks() {
  local missed=""
  local netlist="NETLIST=$FLOW_DIR/eco1/hollandite_inv.v GATESIM_DIR=$FLOW_DIR/gatesim_eco1"
  local layout="FINAL_ODB=$FLOW_DIR/eco1/hollandite_inv.odb FINAL_SPEF=$FLOW_DIR/eco1/hollandite_inv.spef LAYOUT_DIR=$FLOW_DIR/layout_eco1"
  # The views of release 1.1, two sessions at a time; the sign-off command does not read them
  step eco1_views make -j2 handoff THREADS="$THREADS" || missed="$missed eco1_views"
  own_check eco1_scan_shift make scan-sim THREADS="$THREADS" $netlist || missed="$missed eco1_scan_shift"
  own_check eco1_xprop make xprop-sim THREADS="$THREADS" XPROP_SCAN_OUT=low $netlist || missed="$missed eco1_xprop"
  for check in slvt_share hold_buffer_area utilization clock_tree clock_offsets gray_skew; do
    own_check eco1_$check make layout-checks LAYOUT_ONLY=$check $layout || missed="$missed eco1_$check"
    grep -h "^\(PASS\|FAIL\) " "$LOG_DIR/eco1_$check.log" || true
  done
  own_check eco1_handoff_model make handoff-check THREADS="$THREADS" || missed="$missed eco1_handoff_model"
  own_check eco1_handoff_sdc make handoff-sdc-check THREADS="$THREADS" || missed="$missed eco1_handoff_sdc"
  step eco1_xprop_scan_out_fault make xprop-sim-scan-out-fault THREADS="$THREADS" $netlist \
    || missed="$missed eco1_xprop_scan_out_fault"
  step eco1_handoff_sdc_fault make handoff-sdc-check-fault THREADS="$THREADS" || missed="$missed eco1_handoff_sdc_fault"
  group_end "$missed"
}

# Release 1.0 views, built from its own final folder, which make has brought up to date before this script
# Only the foreground make walks the stage stamps, so that no two make runs rewrite one stamp at once.
RELEASE_VIEWS="HANDOFF_FROM=$FLOW_DIR/final HANDOFF_DIR=$FLOW_DIR/handoff_1.0 HANDOFF_FINAL="

# Start the 1.0 sign-off and checks, and build ECO 1 beside them
# SIGNOFF_PARTS=eco1 signs off ECO 1 alone, after a change that touches only ECO 1.
SIGNOFF_PARTS=${SIGNOFF_PARTS:-release eco1}
if [[ " $SIGNOFF_PARTS " == *" release "* ]]; then
  beside release_signoff release_signoff
  beside release_checks release_checks
fi
if [[ " $SIGNOFF_PARTS " == *" eco1 "* ]]; then
  step eco1 make eco1 eco1-synth eco1-source THREADS="$THREADS" || failed="$failed eco1"
fi

# Sign off ECO 1 once the 1.0 run has read the record, which the ECO 1 run writes
collect release_signoff
if [[ " $SIGNOFF_PARTS " == *" eco1 "* && " $failed " != *" eco1 "* ]]; then
  beside eco1_signoff eco1_signoff
  beside eco1_checks eco1_checks
fi
collect

echo "signoff: failed:${failed:- none}"
[ -z "$failed" ]
