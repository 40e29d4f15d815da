#!/usr/bin/env bash
# Board system testbench: golden image, primary control path, flash, supervisor, configuration
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build/golden/system}
mkdir -p "$out"

rtl=("$root/rtl/common/sync_bit.sv" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/bram_sdp.sv" "$root/rtl/net/net_pkg.sv"
     "$root/rtl/net/net_counter.sv" "$root/rtl/net/rgmii_rx.sv" "$root/rtl/net/rx_fifo.sv"
     "$root/rtl/net/mac_rx.sv" "$root/rtl/net/mac_tx.sv" "$root/rtl/net/request_engine.sv"
     "$root/rtl/flash/flash_spi.sv" "$root/rtl/flash/flash_programmer.sv" "$root/rtl/net/control_port.sv"
     "$root/rtl/top/clock_out.sv" "$root/rtl/top/rgmii_pins.sv"
     "$root/rtl/top/sys_clocks.sv" "$root/rtl/golden/golden_top.sv")
sim=("$root/sim/ecp5/EHXPLLL.v" "$root/sim/ecp5/DP16KD.v" "$root/sim/ecp5/IDDRX1F.v" "$root/sim/ecp5/ODDRX1F.v" "$root/sim/ecp5/USRMCLK.v"
     "$root/sim/rgmii/rgmii_host.sv" "$root/sim/flash/spi_flash_model.sv"
     "$root/tests/system/primary_path.sv" "$root/tests/system/board_supervisor.sv"
     "$root/tests/system/config_model.sv" "$root/tests/system/tb_system.sv")

for file in "${rtl[@]}" "${sim[@]}"; do
  [ -f "$file" ] || { echo "system: missing $file"; echo "0 passed, 1 failed"; exit 1; }
done

echo "system: lint of the golden top level"
if ! verilator --lint-only -Wall --timescale 1ps/1ps --top-module golden_top "$root/sim/ecp5/waivers.vlt" \
     "${rtl[@]}" "$root/sim/ecp5/EHXPLLL.v" "$root/sim/ecp5/IDDRX1F.v" "$root/sim/ecp5/ODDRX1F.v" \
     "$root/sim/ecp5/USRMCLK.v" "$root/sim/ecp5/DP16KD.v" > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "system: building tb_system with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_system -I"$root" \
     -Mdir "$out/verilator" -o tb_system "${rtl[@]}" "${sim[@]}" > "$out/build.log" 2>&1; then
  tail -n 30 "$out/build.log"
  echo "system: tb_system did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Run the three configurations side by side: with the device fallback, without it, and with a
# golden image that names address 0 as next boot address planted, which the reload checks must catch
echo "system: running tb_system with fallback, without fallback, and with the planted golden image"
"$out/verilator/tb_system" > "$out/fallback.log" 2>&1 &
"$out/verilator/tb_system" +no_fallback > "$out/no_fallback.log" 2>&1 &
"$out/verilator/tb_system" +plant_golden_boot_zero > "$out/planted.log" 2>&1 &
wait

# Add the result line of one run
tally() {
  local line
  echo "system: tb_system $1"
  grep -E "^system:|^config:|^supervisor:|pass |FAIL" "$out/$1.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/$1.log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "system: $1 gave no result line"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

tally fallback
tally no_fallback

line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/planted.log" | tail -n 1)
if [ -n "$line" ] && [ "$(echo "$line" | cut -d' ' -f3)" -gt 0 ]; then
  grep -m 3 FAIL "$out/planted.log"
  echo "system: planted next boot address caught ($line)"
  passed=$((passed + 1))
else
  echo "system: planted next boot address not caught (${line:-no result line})"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
