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

# Run the transmit test and three receive clock cases side by side
echo "link: running tx, rx at 0 ppm (full), rx at +200 ppm, -200 ppm (3 ns wander) and -1% (short)"
cases=+cases=$root/tests/cases
timeout 900 vvp -n "$out/tx.vvp" "$cases" > "$out/tx.log" 2>&1 &
timeout 900 vvp -n "$out/rx.vvp" "$cases" > "$out/rx_0ppm.log" 2>&1 &
timeout 900 vvp -n "$out/rx.vvp" "$cases" +short=1 +ppm=200 +wander=3000 > "$out/rx_plus200.log" 2>&1 &
timeout 900 vvp -n "$out/rx.vvp" "$cases" +short=1 +ppm=-200 +wander=3000 > "$out/rx_minus200.log" 2>&1 &
timeout 900 vvp -n "$out/rx.vvp" "$cases" +short=1 +ppm=-10000 > "$out/rx_slow1pct.log" 2>&1 &
wait

# Collect the results; a run without its result line or with an RTL error fails
for run in tx rx_0ppm rx_plus200 rx_minus200 rx_slow1pct; do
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
