#!/usr/bin/env bash
# Top-level unit tests
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
cd "$root"
out=${BUILD_DIR:-$root/build/top/unit}
mkdir -p "$out"
cells=("$root/rtl/common/reset_sync.sv" "$root/rtl/top/sys_clocks.sv" "$root/rtl/top/board_clocks.sv" "$root/rtl/top/rx_pins.sv"
       "$root/rtl/top/tx_pins.sv" "$root/sim/ecp5/"*.v "$root/tests/unit/top/tb_top_cells.sv")
access=("$root/rtl/common/sync_bit.sv" "$root/rtl/top/sys_reg_access.sv" "$root/tests/unit/top/tb_reg_access.sv")
soft=("$root/rtl/common/sync_bit.sv" "$root/rtl/top/soft_resets.sv" "$root/tests/unit/top/tb_soft_resets.sv")
passed=0
failed=0

# Run one simulator and count its result line
tally() {
  local log=$1
  local line
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -n 1)
  if [ -z "$line" ]; then
    echo "top: $2 gave no result line, see $log"
    failed=$((failed + 1))
    return
  fi
  passed=$((passed + $(echo "$line" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$line" | cut -d' ' -f3)))
}

# Build and run one testbench in both simulators
run() {
  local top=$1
  shift
  echo "top: $top under Icarus"
  if iverilog -g2012 -o "$out/$top.vvp" -s "$top" "$@" > "$out/$top.icarus_build.log" 2>&1; then
    vvp -n "$out/$top.vvp" | tee "$out/$top.icarus.log"
    tally "$out/$top.icarus.log" "$top under Icarus"
  else
    cat "$out/$top.icarus_build.log"
    echo "top: $top did not build under Icarus"
    failed=$((failed + 1))
  fi

  verilator_only "$top" "$@"
}

# Build and run one testbench in Verilator
verilator_only() {
  local top=$1
  shift
  echo "top: $top under Verilator"
  if verilator --binary --timing -Wno-fatal --top-module "$top" -Mdir "$out/$top.verilator" \
       -o "$top" "$@" > "$out/$top.verilator_build.log" 2>&1; then
    "$out/$top.verilator/$top" | tee "$out/$top.verilator.log"
    tally "$out/$top.verilator.log" "$top under Verilator"
  else
    tail -n 30 "$out/$top.verilator_build.log"
    echo "top: $top did not build under Verilator"
    failed=$((failed + 1))
  fi
}

run tb_top_cells "${cells[@]}"
run tb_reg_access "${access[@]}"
run tb_soft_resets "${soft[@]}"
# The whole board does not build under Icarus, so its smoke test runs in Verilator only
verilator_only tb_board_smoke -DSIM_REGPORT --timescale 1ps/1ps -f "$root/flow/sources.f" "$root/sim/ecp5/"*.v \
  "$root/sim/flash/spi_flash_model.sv" \
  "$root/tests/unit/top/tb_board_smoke.sv"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
