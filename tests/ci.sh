#!/bin/bash
# CI steps: sign-off function checks, flow through placement, early sign-off, floorplan check, gate-level scan and reset runs
set -uo pipefail
cd "$(dirname "$0")/.."

THREADS=${THREADS:-8}
CONFIG=signoff/hollandite_inv.toml
CHECKS=${CI_CHECKS:-lock,design,bench,mutants,coverage}
passed=0
failed=0
failed_steps=""

step() {
  local name=$1
  shift
  echo "ci: step $name: $*"
  local start=$(date +%s)
  if "$@"; then
    passed=$((passed + 1))
    echo "ci: step $name passed in $(( $(date +%s) - start )) s"
  else
    failed=$((failed + 1))
    failed_steps="$failed_steps $name"
    echo "ci: step $name FAILED in $(( $(date +%s) - start )) s"
  fi
}

# Run the sign-off command's function checks on the sources, beside the flow
# They use their own cores, so that the flow's thread count and its results stay as they are.
FUNCTION_JOBS=${FUNCTION_JOBS:-6}
mkdir -p build/signoff
function_log=build/signoff/ci_function.log
function_start=$(date +%s)
echo "ci: step function (beside the flow, log in $function_log): signoff run $CONFIG --only $CHECKS -j $FUNCTION_JOBS"
{
  signoff run $CONFIG --only $CHECKS -j $FUNCTION_JOBS --out build/signoff/ci_function
  status=$?
  echo "ci: function checks ended after $(( $(date +%s) - function_start )) s"
  exit $status
} > $function_log 2>&1 &
function_pid=$!

# Prove that the held-write buffer never fills its last slot and that allocation waits for init_ready
step proofs make proofs

# Show that the allocation proof and the done decode checks fail on their faulted copies
step faults make faults THREADS=$THREADS

# Run the flow through global and detailed placement
step flow make ci-flow THREADS=$THREADS

# Hold the placed design's constraints and taps to the limits
step early signoff run $CONFIG --early build/flow/place/hollandite_inv.odb -j $THREADS --out build/signoff/ci_early

# Hold the placement to the floorplan and scan targets
step floorplan make check-floorplan THREADS=$THREADS

# Show that the floorplan check fails on a damaged database
step floorplan_fault make check-floorplan-fault THREADS=$THREADS

# Shift a pattern through every chain of the placed netlist and run the four-state reset simulation on it, side by side,
# and show that a broken chain and an unreset valid fail
step netlist make build/flow/place/hollandite_inv.v THREADS=$THREADS
step gatesim make -k -j 4 scan-sim scan-sim-fault xprop-sim xprop-sim-fault NETLIST=build/flow/place/hollandite_inv.v

# Collect the function checks
step function wait $function_pid
cat $function_log

echo "ci: failed steps:${failed_steps:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
