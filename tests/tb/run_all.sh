#!/usr/bin/env bash
# Top-level testbench scenarios
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/tb
out=${TB_BUILD:-$root/build/tb}
jobs=${TB_JOBS:-8}
mkdir -p "$out"
cd "$root"

# Pick the scenarios
if [ $# -gt 0 ]; then
  scenarios=("$@")
else
  read -r -a scenarios <<< "$(python3 "$here/scenarios.py" --list)"
fi

# Murphi cases that have no scenario here count as failed
not_run=()
if [ $# -eq 0 ]; then
  for case in tests/cases/murphi_*.txt; do
    [ -e "$case" ] || continue
    name=$(basename "$case" .txt)
    grep -qx -- "$name" <<< "$(printf '%s\n' "${scenarios[@]}")" || not_run+=("$name")
  done
fi

# Build the testbench once
echo "tb: building with Verilator"
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -DSIM_REGPORT \
     --top-module tb_top -Irtl/generated -Irtl/common ${TB_DEFINES:-} -f flow/sources.f ${TB_EXTRA_SOURCES:-} \
     ${TB_SIM_MODELS:-sim/ecp5/*.v} "$here/tb_top.sv" -Mdir "$out/obj" -o tb_top -j "$jobs" \
     > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "tb: build failed, see $out/build.log"
  echo "0 passed, $((${#scenarios[@]} + ${#not_run[@]})) failed"
  exit 1
fi
echo "tb: built in $((SECONDS - start)) s"

# Limit each simulation
# The CI scenarios take at most a few minutes. The soak took more than 1,800 s of simulation
# beside the other release stages, so the soak and rates targets raise the limit.
limit=${TB_TIMEOUT:-1800}

# Write the inputs and run every scenario, several at a time
run_one() {
  local name=$1
  local dir=$out/$name
  local begin=$SECONDS
  mkdir -p "$dir"
  if ! python3 "$here/scenarios.py" --scenario "$name" --out "$dir" > "$dir/vectors.log" 2>&1; then
    echo "FAIL $name: the model could not write the vectors, see $dir/vectors.log" > "$dir/result"
    return
  fi
  # shellcheck disable=SC2046
  timeout "$limit" "$out/obj/tb_top" $(cat "$dir/args.txt") > "$dir/sim.log" 2>&1
  local status=$? line
  line=$(grep -E '^(PASS|FAIL) ' "$dir/sim.log" | tail -n 1)
  if [ -z "$line" ] && [ $status -eq 124 ]; then
    line="FAIL $name: stopped by the time-out of $limit s"
  elif [ -z "$line" ]; then
    line="FAIL $name: stopped without a result line: $(grep -m 1 -E '%Error|ERROR' "$dir/sim.log" | cut -c 1-160)"
  fi
  echo "$line ($((SECONDS - begin)) s)" > "$dir/result"
}

echo "tb: running ${#scenarios[@]} scenarios, $jobs at a time"
running=0
for name in "${scenarios[@]}"; do
  rm -f "$out/$name/result"
  run_one "$name" &
  running=$((running + 1))
  if [ "$running" -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Collect the results
passed=0
failed=0
for name in "${scenarios[@]}"; do
  if [ -f "$out/$name/result" ]; then
    line=$(cat "$out/$name/result")
  else
    line="FAIL $name: no result"
  fi
  echo "$line"
  case $line in
    PASS*) passed=$((passed + 1)) ;;
    *) failed=$((failed + 1)) ;;
  esac
done
for name in "${not_run[@]}"; do
  echo "FAIL $name: not run, no scenario drives it yet (see tests/tb/README.md)"
  failed=$((failed + 1))
done
echo "$passed passed, $failed failed"

# Compare the failures with the listed known misses
# A listed miss that now passes also fails the run, so the list stays true.
unexpected=0
if [ $# -eq 0 ]; then
  listed=$(sed -e 's/#.*//' -e 's/:.*//' -e '/^ *$/d' "$here/known_misses.txt")
  for name in "${scenarios[@]}" "${not_run[@]}"; do
    line=$(cat "$out/$name/result" 2>/dev/null || echo "FAIL $name")
    # Here-strings, not pipes: with pipefail an early exit of grep -q would fail the pipe.
    grep -qx -- "$name" <<< "$(printf '%s\n' "${not_run[@]}")" && line="FAIL $name"
    if grep -qx -- "$name" <<< "$(printf '%s\n' $listed)"; then
      case $line in
        PASS*) echo "tb: $name is listed as a known miss but passed"; unexpected=$((unexpected + 1)) ;;
        *) echo "tb: known miss $name: $(grep -m 1 "^$name:" "$here/known_misses.txt" | cut -d: -f2- | sed 's/^ *//')" ;;
      esac
    else
      case $line in
        PASS*) ;;
        *) echo "tb: $name failed and is not a listed known miss"; unexpected=$((unexpected + 1)) ;;
      esac
    fi
  done
  echo "tb: $unexpected unexpected results"
else
  unexpected=$failed
fi
[ "$unexpected" -eq 0 ]
