#!/usr/bin/env bash
# Control port unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build/unit_net}
mkdir -p "$out"

rtl=("$root/rtl/common/sync_bit.sv" "$root/rtl/common/reset_sync.sv" "$root/rtl/common/bram_sdp.sv"
     "$root/rtl/net/net_pkg.sv"
     "$root/rtl/net/net_counter.sv" "$root/rtl/net/rgmii_rx.sv" "$root/rtl/net/rx_fifo.sv"
     "$root/rtl/net/mac_rx.sv" "$root/rtl/net/mac_tx.sv" "$root/rtl/net/request_engine.sv"
     "$root/rtl/flash/flash_spi.sv" "$root/rtl/flash/flash_programmer.sv" "$root/rtl/net/control_port.sv")
sim=("$root/sim/ecp5/IDDRX1F.v" "$root/sim/ecp5/ODDRX1F.v" "$root/sim/ecp5/USRMCLK.v" "$root/sim/ecp5/DP16KD.v"
     "$root/sim/rgmii/rgmii_host.sv" "$root/sim/flash/spi_flash_model.sv"
     "$root/tests/unit/net/tb_control_port.sv")

echo "net: lint"
if ! verilator --lint-only -Wall --timescale 1ps/1ps --top-module control_port "$root/sim/ecp5/waivers.vlt" "${rtl[@]}" \
     "$root/sim/ecp5/USRMCLK.v" "$root/sim/ecp5/DP16KD.v" > "$out/lint.log" 2>&1; then
  cat "$out/lint.log"
  echo "0 passed, 1 failed"
  exit 1
fi

passed=0
failed=0

# Add the result line of one simulator run
tally() {
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -n 1)
  if [ -z "$line" ]; then
    echo "net: $2 gave no result line"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

echo "net: tb_control_port under Icarus"
if iverilog -g2012 -I"$root" -o "$out/tb_control_port.vvp" -s tb_control_port "${rtl[@]}" "${sim[@]}" \
     > "$out/icarus_build.log" 2>&1; then
  vvp -n "$out/tb_control_port.vvp" | tee "$out/icarus.log"
  tally "$out/icarus.log" Icarus
else
  cat "$out/icarus_build.log"
  echo "net: tb_control_port did not build under Icarus"
  failed=$((failed + 1))
fi

echo "net: tb_control_port under Verilator"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module tb_control_port -I"$root" \
     -Mdir "$out/verilator" -o tb_control_port "${rtl[@]}" "${sim[@]}" > "$out/verilator_build.log" 2>&1; then
  "$out/verilator/tb_control_port" | tee "$out/verilator.log"
  tally "$out/verilator.log" Verilator
else
  tail -n 30 "$out/verilator_build.log"
  echo "net: tb_control_port did not build under Verilator"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
