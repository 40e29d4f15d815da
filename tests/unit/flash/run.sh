#!/usr/bin/env bash
# Flash programmer and boot record unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_flash}
mkdir -p "$out"

rtl=("$root/rtl/common/sync_bit.sv" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/bram_sdp.sv"
     "$root/rtl/net/net_pkg.sv"
     "$root/rtl/net/net_counter.sv" "$root/rtl/net/rgmii_rx.sv" "$root/rtl/net/rx_fifo.sv"
     "$root/rtl/net/mac_rx.sv" "$root/rtl/net/mac_tx.sv" "$root/rtl/net/request_engine.sv"
     "$root/rtl/flash/flash_spi.sv" "$root/rtl/flash/flash_programmer.sv" "$root/rtl/net/control_port.sv")
sim=("$root/sim/ecp5/IDDRX1F.v" "$root/sim/ecp5/ODDRX1F.v" "$root/sim/ecp5/USRMCLK.v" "$root/sim/ecp5/DP16KD.v"
     "$root/sim/rgmii/rgmii_host.sv" "$root/sim/flash/spi_flash_model.sv" "$root/tests/unit/flash/tb_flash.sv")

echo "flash: lint"
if ! verilator --lint-only -Wall --timescale 1ps/1ps --top-module control_port "$root/sim/ecp5/waivers.vlt" "${rtl[@]}" \
     "$root/sim/ecp5/USRMCLK.v" "$root/sim/ecp5/DP16KD.v" > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "0 passed, 1 failed"
  exit 1
fi

echo "flash: building tb_flash with Verilator"
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_flash -I"$root" \
     -Mdir "$out/verilator" -o tb_flash "${rtl[@]}" "${sim[@]}" > "$out/verilator_build.log" 2>&1; then
  tail -n 30 "$out/verilator_build.log"
  echo "flash: tb_flash did not build"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Run the testbench on the clean flash
echo "flash: tb_flash"
"$out/verilator/tb_flash" | tee "$out/tb_flash.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_flash.log" | tail -n 1)
if [ -z "$line" ]; then
  echo "flash: tb_flash gave no result line"
  failed=$((failed + 1))
else
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
fi

# Run it again with the newest boot record entry corrupted, which the epoch checks must catch
echo "flash: tb_flash with a corrupt newest entry planted"
"$out/verilator/tb_flash" +plant_bad_entry > "$out/tb_flash_planted.log" 2>&1
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_flash_planted.log" | tail -n 1)
if [ -n "$line" ] && [ "$(echo "$line" | cut -d' ' -f3)" -gt 0 ]; then
  grep -m 3 FAIL "$out/tb_flash_planted.log"
  echo "flash: planted corrupt entry caught ($line)"
  passed=$((passed + 1))
else
  echo "flash: planted corrupt entry not caught (${line:-no result line})"
  failed=$((failed + 1))
fi

# Boot records of exactly the region size and one byte more, on two golden images
echo "flash: building tb_boot_length with Verilator"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_boot_length \
     -Mdir "$out/boot_length" -o tb_boot_length "$root/rtl/net/net_pkg.sv" "$root/rtl/flash/flash_spi.sv" \
     "$root/rtl/flash/flash_programmer.sv" "$root/sim/ecp5/USRMCLK.v" "$root/sim/flash/spi_flash_model.sv" \
     "$root/tests/unit/flash/tb_boot_length.sv" > "$out/boot_length_build.log" 2>&1; then
  echo "flash: tb_boot_length"
  "$out/boot_length/tb_boot_length" | tee "$out/tb_boot_length.log"
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/tb_boot_length.log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "flash: tb_boot_length gave no result line"
    failed=$((failed + 1))
  else
    passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
    failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
  fi
else
  tail -n 30 "$out/boot_length_build.log"
  echo "flash: tb_boot_length did not build"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
