#!/usr/bin/env bash
# Out-of-context verdict test
# usage: tests/flow/ooc_judge.sh [OUTDIR]
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:-$root/build/flow_test}
judge=$root/flow/ooc_judge.sh
[ -f "$judge" ] || { echo "ooc_judge: FAIL, $judge not found"; exit 1; }
mkdir -p "$out"
work=$(cd "$out" && pwd)/ooc_judge
rm -rf "$work"
mkdir -p "$work"
source "$root/tests/flow/check.sh"

# Write a summary with one figure per clock, as flow/ooc.sh keeps it
summary() {
  local file=$work/$1 clock figure verdict
  shift
  : > "$file"
  while [ $# -gt 0 ]; do
    clock=$1; figure=$2; verdict=$3; shift 3
    echo "Info: Max frequency for clock '$clock': $figure MHz ($verdict at 167.00 MHz)" >> "$file"
  done
}

cat > "$work/misses.txt" <<'LIST'
# unit: floor: reason
slow_unit: 150.0: a listed miss
other_unit: 140.5: another listed miss
LIST
printf 'slow_unit: a listed miss without a floor\n' > "$work/no_floor.txt"
printf 'slow_unit: 150.0: one\nslow_unit: 150.0: two\n' > "$work/twice.txt"

summary met.txt rgmii_rx_clk 243.78 PASS sys_clk 171.20 PASS
summary above_floor.txt rgmii_rx_clk 243.78 PASS sys_clk 155.31 FAIL
summary below_floor.txt rgmii_rx_clk 243.78 PASS sys_clk 137.12 FAIL
summary at_floor.txt sys_clk 150.00 FAIL
: > "$work/empty.txt"

# Run the judge and compare its exit status with the expected one
expect() {
  local want=$1 name=$2 status
  shift 2
  echo "ooc_judge: $name"
  bash "$judge" "$@" > "$work/$name.out" 2>&1
  status=$?
  sed 's/^/  /' "$work/$name.out"
  check $([ $status -eq "$want" ]; echo $?) "$name (exit $status, expected $want)"
}

expect 0 "unlisted unit that meets" fast_unit 167 0 "$work/met.txt" "$work/misses.txt"
expect 0 "listed miss above its floor" slow_unit 167 3 "$work/above_floor.txt" "$work/misses.txt"
expect 0 "listed miss at its floor" slow_unit 167 3 "$work/at_floor.txt" "$work/misses.txt"
expect 1 "listed miss below its floor" slow_unit 167 3 "$work/below_floor.txt" "$work/misses.txt"
expect 1 "unlisted unit that misses" fast_unit 167 3 "$work/below_floor.txt" "$work/misses.txt"
expect 1 "listed unit that meets" slow_unit 167 0 "$work/met.txt" "$work/misses.txt"
expect 1 "entry without a floor" slow_unit 167 3 "$work/above_floor.txt" "$work/no_floor.txt"
expect 1 "unit listed twice" slow_unit 167 3 "$work/above_floor.txt" "$work/twice.txt"
expect 1 "summary without figures" fast_unit 167 0 "$work/empty.txt" "$work/misses.txt"
expect 1 "summary not written" fast_unit 167 0 "$work/absent.txt" "$work/misses.txt"
expect 1 "run without a result" fast_unit 167 1 "$work/met.txt" "$work/misses.txt"
expect 1 "list not found" fast_unit 167 0 "$work/met.txt" "$work/absent_list.txt"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
