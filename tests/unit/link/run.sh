#!/usr/bin/env bash
# Link unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/link
out=${LINK_BUILD:-$root/build/unit_link}
rtl=${LINK_RTL:-$root/rtl/link}
mkdir -p "$out"
passed=0
failed=0

# Lint the link RTL
# UNUSEDPARAM is waived because the links use few of the package constants.
echo "link: lint"
ram=("$root/sim/ecp5/waivers.vlt" "$root/rtl/common/bram_sdp.sv" "$root/sim/ecp5/DP16KD.v")
if verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps "${ram[@]}" "$root/rtl/common/bv_pkg.sv" \
    "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bit.sv" "$rtl/rx_deframer.sv" "$rtl/rx_training.sv" \
    "$rtl/rx_link.sv" --top-module rx_link > "$out/lint_rx.log" 2>&1 &&
   verilator --lint-only -Wall -Wno-UNUSEDPARAM --timescale 1ps/1ps "${ram[@]}" "$root/rtl/common/bv_pkg.sv" \
    "$root/rtl/common/reset_sync.sv" "$root/rtl/common/sync_bit.sv" "$rtl/tx_link.sv" --top-module tx_link \
    > "$out/lint_tx.log" 2>&1; then
  echo "link: lint clean"
  passed=$((passed + 1))
else
  cat "$out"/lint_*.log | head -n 20
  failed=$((failed + 1))
fi

# Regenerate the model frames
echo "link: writing model frames"
if ! python3 "$here/make_cases.py"; then
  echo "link: the model frames could not be written"
  failed=$((failed + 1))
fi

# Build both testbenches
common=("$here/timescale.sv" "$root/rtl/common/bv_pkg.sv" "$root/rtl/common/reset_sync.sv"
        "$root/rtl/common/sync_bit.sv" "$root/rtl/common/bram_sdp.sv" "$root/sim/ecp5/DP16KD.v")
echo "link: building with iverilog"
rm -f "$out/rx.vvp" "$out/tx.vvp"
if ! iverilog -g2012 -o "$out/rx.vvp" "${common[@]}" "$rtl/rx_deframer.sv" "$rtl/rx_training.sv" \
    "$rtl/rx_link.sv" "$here/delayf_model.sv" "$here/tb_rx_link.sv" > "$out/build_rx.log" 2>&1 ||
   ! iverilog -g2012 -o "$out/tx.vvp" "${common[@]}" "$rtl/tx_link.sv" "$here/tb_tx_link.sv" \
    > "$out/build_tx.log" 2>&1; then
  grep -v "sorry: constant selects" "$out"/build_*.log | head -n 20
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Run the transmit test and the receive cases side by side
# Icarus covers only about 5 us of link time per second here, so the 0 ppm sequence runs as two
# halves of 1.06 ms (faults) and 0.92 ms (resets). Half of the time goes to the testbench's
# functions. The faults half took 226 s beside a load of 12 to 21 on 15 cores. The 1,500 s limit
# dates from the slower CRC masks, when the half took twice as long, and leaves six times that now.
limit=${LINK_TIMEOUT:-1500}
simulate() {
  local run=$1 image=$2 start=$SECONDS status
  shift 2
  timeout "$limit" vvp -n "$out/$image.vvp" +cases="$root/tests/cases" "$@" > "$out/$run.log" 2>&1
  status=$?
  if [ $status -eq 124 ]; then
    echo "ERROR: stopped by the time-out of $limit s" >> "$out/$run.log"
  fi
  echo "link: $run finished in $((SECONDS - start)) s, exit $status"
}

echo "link: running tx, rx at 0 ppm (faults, resets), rx at +200 ppm, -200 ppm (3 ns wander) and -1% (short)"
runs=(tx rx_0ppm rx_0ppm_resets rx_plus200 rx_minus200 rx_slow1pct)
simulate tx tx &
simulate rx_0ppm rx +part=faults &
simulate rx_0ppm_resets rx +part=resets &
simulate rx_plus200 rx +part=short +ppm=200 +wander=3000 &
simulate rx_minus200 rx +part=short +ppm=-200 +wander=3000 &
simulate rx_slow1pct rx +part=short +ppm=-10000 &
wait

# Collect the results; a run without its result line or with an RTL error fails
for run in "${runs[@]}"; do
  log=$out/$run.log
  grep -E "pass:|FAIL:|ERROR" "$log" | sed "s/^/$run: /"
  result=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  errors=$(grep -c "ERROR" "$log")
  if [ -z "$result" ]; then
    echo "$run: no result line, the simulation did not finish"
    failed=$((failed + 1))
    continue
  fi
  passed=$((passed + ${result%% passed*}))
  run_failed=${result#*, }
  failed=$((failed + ${run_failed%% failed} + errors))
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
