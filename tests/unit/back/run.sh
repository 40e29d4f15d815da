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

# paged LUT RAM tables against the flip-flop tables they replace, then with a fault planted in
# each table's copy-cycle write, which the comparison must catch
tables_case() {
  local name=$1 expect=$2
  local result=1
  simulate tb_back_tables +cycles=200000 +seed=7 && result=0
  cp "$work/tb_back_tables.log" "$work/tables_${name// /_}.log"
  if [ $result -eq 0 ] && grep -q "tb_back_tables: $expect" "$work/tb_back_tables.log"; then
    echo "run: tables $name: pass"; passed=$((passed + 1))
  else
    echo "run: tables $name: FAIL"; failed=$((failed + 1))
  fi
}

tables_case "against the flip-flop model" PASS
rtl_clean=$rtl
mkdir -p "$work/planted"
sed 's/channel_flip ? channel_page\[chan_addr\] : !channel_page\[chan_addr\]/!channel_page[chan_addr]/' \
  "$root/rtl/lane/lane_back.sv" > "$work/planted/lane_back.sv"
sed 's/gain_flip ? gain_page\[gain_addr\] : !gain_page\[gain_addr\]/!gain_page[gain_addr]/' \
  "$root/rtl/lane/back_rotator.sv" > "$work/planted/back_rotator.sv"
for planted in lane_back back_rotator; do
  if cmp -s "$work/planted/$planted.sv" "$root/rtl/lane/$planted.sv"; then
    echo "run: tables fault in $planted not planted: FAIL"; failed=$((failed + 1)); continue
  fi
  rtl=${rtl_clean//$root\/rtl\/lane\/$planted.sv/$work\/planted\/$planted.sv}
  tables_case "with a fault in $planted" FAIL
done
rtl=$rtl_clean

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
