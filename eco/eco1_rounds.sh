#!/bin/bash
# ECO 1 after its first routing round: check each round in an OpenROAD session of its own, route again while the check
# names held nets, then finish the layout in a last session (eco/eco1_round.tcl)
# Usage: eco/eco1_rounds.sh STAGE_DIR OPENROAD-COMMAND...
set -euo pipefail
dir=$1
shift
round=1
while true; do
  rm -f "$dir/next_$round"
  STAGE_DIR=$dir ECO1_STEP=check ECO1_ROUND=$round "$@" -log "$dir/check_$round.log" eco/eco1_round.tcl > /dev/null
  if [ ! -s "$dir/next_$round" ]; then
    echo "eco1: the check of round $round decided nothing, see $dir/check_$round.log" >&2
    exit 1
  fi
  next=$(cat "$dir/next_$round")
  grep -h "^ECO 1: round $round check of [0-9]* boxes" "$dir/check_$round.log" || true
  case $next in
    finish)
      STAGE_DIR=$dir ECO1_STEP=finish ECO1_ROUND=$round "$@" -log "$dir/finish.log" eco/eco1_round.tcl > /dev/null
      grep -h "^ECO 1: " "$dir/finish.log" || true
      exit 0
      ;;
    route) ;;
    *) echo "eco1: the check of round $round wrote '$next'" >&2; exit 1 ;;
  esac
  round=$((round + 1))
  rm -f "$dir/retry_$round"
  while true; do
    STAGE_DIR=$dir ECO1_STEP=route ECO1_ROUND=$round "$@" -log "$dir/route_$round.log" eco/eco1_round.tcl > /dev/null
    grep -h "^ECO 1: round $round \(routes\|left\)" "$dir/route_$round.log" || true
    # A round whose router could not keep clear of some obstructions writes its layout only on a second try
    if [ -s "$dir/round_$round.odb" ]; then
      break
    fi
    if [ ! -s "$dir/retry_$round" ]; then
      echo "eco1: round $round wrote neither a layout nor a second try, see $dir/route_$round.log" >&2
      exit 1
    fi
    cp "$dir/route_$round.log" "$dir/route_${round}_try$(cat "$dir/retry_$round").log"
  done
done
