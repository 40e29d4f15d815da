#!/usr/bin/env bash
# Out-of-context verdict of one unit
# usage: flow/ooc_judge.sh UNIT TARGET_MHZ RUN_STATUS SUMMARY MISSES
# RUN_STATUS is flow/ooc.sh's exit status: 0 met, 3 routed below the target, else no result.
# A listed miss gives the lowest figure the unit may fall to, as "unit: floor: reason".
set -uo pipefail

unit=$1; target=$2; run_status=$3; summary=$4; misses=$5
[ -f "$misses" ] || { echo "  $misses not found"; exit 1; }

# Take the worst clock of the unit
figures=$(sed -n "s/.*Max frequency for clock .*: \([0-9.]*\) MHz (\(PASS\|FAIL\) at .*/\1/p" "$summary" 2>/dev/null)
if [ "$run_status" -ne 0 ] && [ "$run_status" -ne 3 ] || [ -z "$figures" ]; then
  echo "  no result"; exit 1
fi
worst=$(printf '%s\n' $figures | sort -g | head -n 1)

# Read the unit's entry, refusing one without a floor
entry=$(grep -c "^$unit:" "$misses")
if [ "$entry" -gt 1 ]; then
  echo "  listed $entry times in $misses"; exit 1
fi
floor=""
if [ "$entry" -eq 1 ]; then
  floor=$(sed -n "s/^$unit: \([0-9][0-9]*\.[0-9]\): .*/\1/p" "$misses")
  [ -n "$floor" ] || { echo "  its entry in $misses has no floor in MHz"; exit 1; }
fi

# Compare with the target and the floor
below_target=$(awk -v f="$worst" -v t="$target" 'BEGIN { print (f < t) }')
if [ "$run_status" -eq 3 ] || [ "$below_target" -eq 1 ]; then
  if [ -z "$floor" ]; then
    echo "  below its target and not listed in $misses"; exit 1
  fi
  if [ "$(awk -v f="$worst" -v m="$floor" 'BEGIN { print (f < m) }')" -eq 1 ]; then
    echo "  $worst MHz, below the floor of $floor MHz that $misses lists"; exit 1
  fi
  echo "  below its target, a listed miss at $worst MHz (floor $floor MHz)"
  exit 0
fi
if [ -n "$floor" ]; then
  echo "  meets its target but is listed as a miss, so $misses must be updated"; exit 1
fi
exit 0
