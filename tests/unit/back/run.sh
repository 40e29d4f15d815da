#!/usr/bin/env bash
# Back end unit tests
set -uo pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${1:-$root/build/unit_back}
mkdir -p "$work"
rtl="$root/rtl/common/bv_pkg.sv $root/rtl/common/bram_sdp.sv $root/rtl/common/mult_reg.sv $root/rtl/common/tie_pair.sv $root/sim/ecp5/DP16KD.v $root/rtl/lane/back_sdf_stage.sv $root/rtl/lane/fft32.sv
     $root/rtl/lane/back_phase.sv $root/rtl/lane/paged_table.sv $root/rtl/lane/back_rotator.sv $root/rtl/lane/lane_back.sv"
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
# the table module, which the comparison must catch (the module's own check may report it too,
# so a planted run goes on past errors)
tables_case() {
  local name=$1 expect=$2
  local result=1 verdict=FAIL
  rm -f "$work/tb_back_tables.log"
  if [ "$expect" = PASS ]; then
    simulate tb_back_tables +cycles=200000 +seed=7 && result=0
    grep -q "tb_back_tables: PASS" "$work/tb_back_tables.log" && [ $result -eq 0 ] && verdict=pass
  else
    simulate tb_back_tables +cycles=200000 +seed=7 +verilator+error+limit+1000000
    grep -q "tb_back_tables: FAIL" "$work/tb_back_tables.log" 2>/dev/null && verdict=pass
  fi
  cp "$work/tb_back_tables.log" "$work/tables_${name// /_}.log" 2>/dev/null
  echo "run: tables $name: $verdict"
  if [ $verdict = pass ]; then passed=$((passed + 1)); else failed=$((failed + 1)); fi
}

tables_case "against the flip-flop model" PASS
rtl_clean=$rtl
mkdir -p "$work/planted"

# a write in the copy cycle that ignores the copy, and a free page that ignores the second bank
plant() {
  local name=$1 expression=$2
  sed "$expression" "$root/rtl/lane/paged_table.sv" > "$work/planted/paged_table.sv"
  if cmp -s "$work/planted/paged_table.sv" "$root/rtl/lane/paged_table.sv"; then
    echo "run: tables fault '$name' not planted, its line is gone: FAIL"; failed=$((failed + 1)); return
  fi
  rtl=${rtl_clean//$root\/rtl\/lane\/paged_table.sv/$work\/planted\/paged_table.sv}
  tables_case "with the fault '$name'" FAIL
  rtl=$rtl_clean
}

plant "copy-cycle write page" 's/used_page\[b\] = entry_copy && entry_bank/used_page[b] = 1'"'"'b0 \&\& entry_bank/'
plant "one bank kept free" 's/for (int b = 0; b < BANKS; b++) used |=/for (int b = 0; b < 1; b++) used |=/'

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
