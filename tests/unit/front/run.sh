#!/usr/bin/env bash
# Front end unit test
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/unit/front
out=${FRONT_BUILD:-$root/build/unit_front}
rtl=${FRONT_RTL:-$root/rtl/lane}
mkdir -p "$out"

# Build the simulation
echo "front: building the testbench with verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_front \
    -I"$root/rtl/generated" -I"$root/rtl/common" -Mdir "$out/obj" -o tb_front \
    "$root/rtl/common/bv_pkg.sv" "$root/rtl/common/bram_sdp.sv" "$root/rtl/common/mult_reg.sv" "$root/rtl/common/tie_pair.sv" "$root/sim/ecp5/DP16KD.v" \
    "$rtl/history_bank.sv" "$rtl/front_filter.sv" \
    "$rtl/lane_front.sv" "$here/tb_front.sv" > "$out/build.log" 2>&1; then
  tail -n 20 "$out/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# Run it
echo "front: running"
(cd "$out" && timeout 600 ./obj/tb_front) | tee "$out/sim.log"
passed=$(grep -c '^PASS ' "$out/sim.log")
failed=$(grep -c '^FAIL ' "$out/sim.log")
if [ $((passed + failed)) -ne 8 ]; then
  echo "front: the simulation reported $((passed + failed)) of 8 check groups"
  failed=$((failed + 1))
fi

# Compare kept windows with the model
echo "front: comparing kept windows with the model's pfb_block"
if python3 "$here/check_model.py" "$out/front_pairs.txt"; then
  passed=$((passed + 1))
else
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
