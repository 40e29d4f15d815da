#!/usr/bin/env bash
# Back end unit tests
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/unit_back}
mkdir -p "$work"
rtl="$root/rtl/common/bv_pkg.sv $root/rtl/common/bram_sdp.sv $root/rtl/common/mult_reg.sv $root/sim/ecp5/DP16KD.v $root/rtl/lane/back_sdf_stage.sv $root/rtl/lane/fft32.sv
     $root/rtl/lane/back_phase.sv $root/rtl/lane/back_rotator.sv $root/rtl/lane/lane_back.sv"
passed=0
failed=0

tally() {
  if [ -s "$1" ]; then
    read -r p f < "$1"
    passed=$((passed + p)); failed=$((failed + f))
  else
    echo "run: no result from $2"; failed=$((failed + 1))
  fi
}

# build one testbench, treating any simulation error as a failure
simulate() {
  local top=$1; shift
  echo "run: building $top"
  rm -rf "$work/$top"
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -I"$root/rtl/generated" -I"$root/rtl/common" \
       --top-module "$top" -Mdir "$work/$top" $rtl "$here/$top.sv" > "$work/$top.build.log" 2>&1; then
    echo "run: $top does not build, see $work/$top.build.log"; return 1
  fi
  echo "run: simulating $top"
  "$work/$top/V$top" "$@" > "$work/$top.log" 2>&1
  local status=$?
  tail -n 3 "$work/$top.log"
  if [ $status -ne 0 ] || grep -q "%Error" "$work/$top.log"; then
    echo "run: $top reported errors, see $work/$top.log"; return 1
  fi
}

# fft32 against the model
rm -f "$work/fft_tally.txt" "$work/back_tally.txt"
python3 "$here/check_fft.py" generate "$work"
if simulate tb_fft32 +stimulus="$work/fft_stimulus.txt" +results="$work/fft_results.txt"; then
  python3 "$here/check_fft.py" check "$work"
else
  failed=$((failed + 1))
fi
tally "$work/fft_tally.txt" fft32

# lane_back against the model
python3 "$here/back_vectors.py" generate "$work"
if simulate tb_lane_back +stimulus="$work/back_stimulus.txt" +results="$work/back_results.txt"; then
  python3 "$here/back_vectors.py" check "$work"
else
  failed=$((failed + 1))
fi
tally "$work/back_tally.txt" lane_back

# misuse that the simulation checks must report
expect_error() {
  local top=$1 stimulus=$2 message=$3
  "$work/$top/V$top" +stimulus="$work/$stimulus" +results="$work/misuse_results.txt" +verilator+error+limit+5 \
    > "$work/$stimulus.log" 2>&1
  if grep -q "$message" "$work/$stimulus.log"; then
    echo "run: $stimulus reports '$message': pass"; passed=$((passed + 1))
  else
    echo "run: $stimulus does not report '$message': FAIL"; failed=$((failed + 1))
  fi
}

if [ -x "$work/tb_fft32/Vtb_fft32" ] && [ -x "$work/tb_lane_back/Vtb_lane_back" ]; then
  expect_error tb_fft32 offgrid_stimulus.txt "points are in flight"
  expect_error tb_lane_back inside_stimulus.txt "block starts inside a frame"
  expect_error tb_lane_back twice_stimulus.txt "frames of two earlier blocks are queued"
  expect_error tb_lane_back repeat_stimulus.txt "written twice in one block"
else
  echo "run: misuse cases not run, a testbench did not build"; failed=$((failed + 4))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
