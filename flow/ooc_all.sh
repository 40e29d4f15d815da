#!/usr/bin/env bash
# Out-of-context timing of the main units, side by side
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
out=${OOC_BUILD:-$root/build/ooc}
cd "$root"
mapfile -t sources < <(sed -e 's/#.*//' -e '/^+/d' -e '/^ *$/d' flow/sources.f)

# unit, clock target in MHz (a third above the unit's own clock)
units=("lane_front 133" "fft32 133" "back_rotator 133" "lane_back 133" "delay_engine 133"
       "rx_link 200" "tx_link 167" "capture 167" "control_port 167")

pids=()
for entry in "${units[@]}"; do
  set -- $entry
  flow/ooc.sh "$1" "$2" "$out/$1" "${sources[@]}" > "$out.$1.log" 2>&1 &
  pids+=($!)
done
# compare each unit with its target and with the floors of the listed misses
status=0
for index in "${!pids[@]}"; do
  set -- ${units[$index]}
  rc=0
  wait "${pids[$index]}" || rc=$?
  echo "ooc: $1 (target $2 MHz)"
  grep "Max frequency" "$out/$1/summary.txt" 2>/dev/null | sed -e 's/^Info: /  /' -e 's/^ERROR: /  /'
  bash flow/ooc_judge.sh "$1" "$2" "$rc" "$out/$1/summary.txt" flow/ooc_misses.txt ||
    { echo "  see $out.$1.log"; status=1; }
done

# refuse an entry for a unit that is not run
while read -r name _; do
  listed_unit=${name%:}
  printf '%s\n' "${units[@]}" | grep -q "^$listed_unit " ||
    { echo "ooc: flow/ooc_misses.txt lists $listed_unit, which is not run"; status=1; }
done < <(grep -v '^#' flow/ooc_misses.txt | grep -v '^ *$')
echo "ooc: $([ $status -eq 0 ] && echo PASS || echo FAIL)"
exit $status
