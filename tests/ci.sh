#!/bin/bash
# CI steps: sign-off function checks, proofs and fault cases beside the flow through placement, then early sign-off,
# floorplan check and its fault case beside the gate-level scan and reset runs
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

# Steps beside the flow: each runs in the background with its own log, and is collected at the end
mkdir -p build/signoff
background=""
beside() {
  local name=$1
  shift
  local log=build/signoff/ci_$name.log
  echo "ci: step $name (beside the flow, log in $log): $*"
  (
    start=$(date +%s)
    "$@" > $log 2>&1
    status=$?
    echo "ci: $name ended after $(( $(date +%s) - start )) s" >> $log
    exit $status
  ) &
  background="$background $name:$!"
}

# The sign-off command's function checks on the sources
# They use their own cores, so that the flow's thread count and its results stay as they are.
FUNCTION_JOBS=${FUNCTION_JOBS:-6}
beside function signoff run $CONFIG --only $CHECKS -j $FUNCTION_JOBS --out build/signoff/ci_function

# Prove that the held-write buffer never fills its last slot and that allocation waits for init_ready, then show
# that the allocation proof and the done decode checks fail on their faulted copies
beside proofs make proofs
beside faults make faults THREADS=4

# Run the flow through global and detailed placement
step flow make place THREADS=$THREADS

# The checks on the placed design run side by side. Each make below is told that the placed database is up to date
# (-o), so that none of them visits the stage stamps that the others read.
PLACED="-o build/flow/place/hollandite_inv.odb"

# Hold the placed design's constraints and taps to the limits
beside early signoff run $CONFIG --early build/flow/place/hollandite_inv.odb -j 4 --out build/signoff/ci_early

# Hold the placement to the floorplan and scan targets, and show that the check fails on a damaged database
# (a turned SRAM, a moved pin and a bypassed scan_out gate)
beside floorplan make $PLACED check-floorplan THREADS=2
beside floorplan_fault make $PLACED check-floorplan-fault THREADS=2

# Shift a pattern through every chain of the placed netlist and run the four-state reset simulation on it, side by side,
# with every scan_out held at 0, and show that a broken chain, an unreset valid and three bypassed scan_out gates fail
step netlist make $PLACED build/flow/place/hollandite_inv.v THREADS=$THREADS
step gatesim make $PLACED -k -j 4 scan-sim scan-sim-fault xprop-sim xprop-sim-fault xprop-sim-scan-out-fault NETLIST=build/flow/place/hollandite_inv.v \
  SCAN_CHAINS=build/flow/place/scan_chains.txt

# Collect the steps that ran beside the flow
for entry in $background; do
  name=${entry%%:*}
  step $name wait ${entry##*:}
  cat build/signoff/ci_$name.log
done

echo "ci: failed steps:${failed_steps:- none}"
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
