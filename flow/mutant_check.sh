#!/usr/bin/env bash
# Checks that must catch a planted fault in one RTL file
# usage: flow/mutant_check.sh [--plan] FILE  (run from the root of a mutated copy)
# --plan prints the chosen checks only. MUTANT_ALL_CHECKS=1 runs every check even after
# one has failed.
set -uo pipefail
plan=
if [ "${1:-}" = --plan ]; then
  plan=1
  shift
fi
file=$1

# pick the unit testbenches and the top-level scenario that own the file
scenario=normal
case $file in
  rtl/lane/lane.sv) units=() ;;
  rtl/lane/lane_front.sv|rtl/lane/history_*|rtl/lane/front_*) units=(front) ;;
  rtl/lane/*) units=(back) ;;
  rtl/link/*) units=(link) ;;
  rtl/engine/*|rtl/control/lane_regs.sv|rtl/control/gain_regs.sv|rtl/control/reg_crossing.sv) units=(engine) ;;
  rtl/capture/*) units=(capture); scenario=capture ;;
  rtl/net/*) units=(net); scenario=ethernet ;;
  rtl/flash/*) units=(flash net); scenario=ethernet ;;
  rtl/*) units=(top) ;;
  *) echo "mutant_check: no checks for $file"; exit 2 ;;
esac
if [ -n "$plan" ]; then
  echo "units: ${units[*]:-none}; scenario: $scenario"
  exit 0
fi
mkdir -p build
status=0

# Run each unit testbench, then the top-level scenario, and stop at the first failure
for unit in "${units[@]}"; do
  echo "mutant_check: unit testbench $unit"
  if ! bash "tests/unit/$unit/run.sh" > "build/mutant_unit_$unit.log" 2>&1; then
    status=1
  fi
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed' "build/mutant_unit_$unit.log" | tail -n 1)
  echo "mutant_check: $unit: ${line:-no result line, $(tail -n 1 "build/mutant_unit_$unit.log")}"
  if [ $status -ne 0 ] && [ -z "${MUTANT_ALL_CHECKS:-}" ]; then
    exit $status
  fi
done

echo "mutant_check: top-level scenario $scenario"
if ! TB_JOBS=${TB_JOBS:-4} bash tests/tb/run_all.sh "$scenario" > build/mutant_tb.log 2>&1; then
  status=1
fi
line=$(grep -E '^(PASS|FAIL) ' build/mutant_tb.log | tail -n 1)
echo "mutant_check: $scenario: ${line:-no result line, $(tail -n 1 build/mutant_tb.log)}"
exit $status
