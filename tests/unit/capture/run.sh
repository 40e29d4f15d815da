#!/usr/bin/env bash
# Capture unit tests
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/unit_capture}
mkdir -p "$work"
work=$(cd "$work" && pwd)
rtl=("$root/rtl/common/bv_pkg.sv" "$root/rtl/common/sync_bit.sv" "$root/rtl/common/reset_sync.sv"
     "$root/rtl/common/bram_sdp.sv" "$root/sim/ecp5/DP16KD.v" "$root/rtl/capture/sdram_ctrl.sv" "$root/rtl/capture/capture_collect.sv" "$root/rtl/capture/capture.sv")
passed=0
failed=0

# Lint the capture RTL
# UNUSEDPARAM is waived because the capture uses few of the package constants.
echo "capture: lint"
if verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps "$root/sim/ecp5/waivers.vlt" "${rtl[@]}" --top-module capture > "$work/lint.log" 2>&1; then
  echo "capture: lint clean"
  passed=$((passed + 1))
else
  head -n 20 "$work/lint.log"
  failed=$((failed + 1))
fi

# Build the testbench with a given buffer size and model tRCD
build() {
  local name=$1; shift
  echo "capture: building $name"
  rm -rf "$work/$name"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/common" \
       --top-module tb_capture -Mdir "$work/$name" "$@" "${rtl[@]}" "$root/sim/sdram/sdram_model.sv" \
       "$here/tb_capture.sv" > "$work/$name.build.log" 2>&1; then
    echo "capture: $name does not build, see $work/$name.build.log"
    return 1
  fi
}

# Build the four variants side by side
build small -GRECORDS=8 &
build full -GRECORDS=48770 &
build strict -GRECORDS=48770 -GMODEL_TRCD_NS=30.0 &
build aligned -GRECORDS=48770 -GSDRAM_PHASE_NS=0.0 &
wait
for name in small full strict aligned; do
  [ -x "$work/$name/Vtb_capture" ] || failed=$((failed + 1))
done

# Run the full sequence on an 8-record buffer, the first capture on the full 48,770-record
# buffer, and the first capture against a model that assumes a 30 ns tRCD and with the SDRAM
# clock in phase with sys_clk, side by side
rm -f "$work"/records_*.txt "$work"/small.log "$work"/full.log "$work"/strict.log "$work"/aligned.log
for name in small full strict aligned; do
  if [ -x "$work/$name/Vtb_capture" ]; then
    echo "capture: simulating $name"
    scope=+quick
    [ "$name" = small ] && scope=+all
    (cd "$work" && timeout 900 "$work/$name/Vtb_capture" "$scope" +records="$work/records_$name.txt" \
      > "$work/$name.log" 2>&1) &
  fi
done
wait

collect() {
  local log=$1
  grep -E "FAIL|ERROR|%Error" "$work/$log.log" | head -n 10
  local result
  result=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$work/$log.log" | tail -n 1)
  echo "capture: $log: ${result:-no result line}"
  if [ -z "$result" ]; then failed=$((failed + 1)); return; fi
  local p f
  read -r p _ f _ <<< "$result"
  passed=$((passed + p)); failed=$((failed + f))
  if grep -q "%Error" "$work/$log.log"; then failed=$((failed + 1)); fi
}
collect small
collect full

# Compare every record read back with the model's capture record of its frame
echo "capture: comparing the records with the bit-exact model"
if python3 "$here/check_records.py" "$work/records_small.txt" "$work/records_full.txt"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

# A model that assumes a longer tRCD than the controller waits must report violations
echo "capture: the strict model run must fail"
if [ -f "$work/strict.log" ]; then
  if grep -q "sdram_model: ERROR tRCD" "$work/strict.log" && grep -q "FAIL SDRAM model timing checks" "$work/strict.log"; then
    echo "capture: the SDRAM model caught the tRCD violation"
    passed=$((passed + 1))
  else
    echo "capture: the SDRAM model did not catch the tRCD violation"
    failed=$((failed + 1))
  fi
else
  echo "capture: the strict model run did not happen"
  failed=$((failed + 1))
fi

# With the SDRAM clock in phase with sys_clk the commands miss the SDRAM's hold time
echo "capture: the run with an unshifted SDRAM clock must fail"
if [ -f "$work/aligned.log" ] && grep -q "sdram_model: ERROR input hold" "$work/aligned.log" &&
   grep -q "FAIL SDRAM model timing checks" "$work/aligned.log"; then
  echo "capture: the SDRAM model caught the hold violations"
  passed=$((passed + 1))
else
  echo "capture: the SDRAM model did not catch the unshifted clock"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
