#!/usr/bin/env bash
# Unit tests of the timebase, delay engine and register blocks
set -uo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
rtl=${RTL:-$root/rtl}
build=${BUILD:-$root/build/unit_engine}
here=$root/tests/unit/engine
mkdir -p "$build"

passed=0
failed=0

# build and run one testbench, then count its results
run_bench() {
  local top=$1; shift
  local args=${ARGS:-}
  local log=$build/$top.log
  echo "unit_engine: building $top"
  if ! verilator --binary --timing -j 4 -CFLAGS -O1 -Wno-fatal -Wno-lint -Wno-style \
      -I"$rtl/common" -I"$rtl/generated" --top-module "$top" -Mdir "$build/$top" \
      "$@" "$here/$top.sv" >"$build/$top.build.log" 2>&1; then
    echo "unit_engine: $top did not build, see $build/$top.build.log"
    failed=$((failed + 1))
    return
  fi
  echo "unit_engine: running $top"
  "$build/$top/V$top" $args >"$log" 2>&1
  grep -E "running|FAIL|RESULT|checks" "$log" | sed 's/^/  /'
  local pass fail
  pass=$(grep -c "^RESULT .* PASS$" "$log")
  fail=$(grep -c "^RESULT .* FAIL$" "$log")
  if ! grep -q "checks, " "$log"; then
    echo "unit_engine: $top did not finish"
    fail=$((fail + 1))
  fi
  passed=$((passed + pass))
  failed=$((failed + fail))
}

# vectors from the bit-exact model
echo "unit_engine: writing model vectors"
rm -f "$build/engine_vectors.hex"
if ! python3 "$here/engine_vectors.py" "$build/engine_vectors.hex"; then
  echo "unit_engine: model vectors failed"
  failed=$((failed + 1))
fi

ARGS="+vectors=$build/engine_vectors.hex" \
run_bench tb_engine "$rtl/common/bv_pkg.sv" "$rtl/common/mult_reg.sv" "$rtl/common/tie_pair.sv" \
  "$rtl/engine/timebase.sv" "$rtl/engine/delay_engine.sv"
run_bench tb_crossing "$rtl/common/reset_sync.sv" "$rtl/common/sync_bit.sv" "$rtl/control/reg_slice.sv" \
  "$rtl/control/reg_crossing.sv"
run_bench tb_lane_regs "$rtl/control/lane_regs.sv" "$rtl/control/gain_regs.sv"

# four-state run of the register blocks, on a generic netlist because Icarus cannot read the
# array parameters of the RTL. SYNTHESIS is undefined so that mult_reg keeps its registers and
# product in generic cells in place of the MULT18X18D primitive.
echo "unit_engine: four-state run with Icarus"
fourstate=$build/fourstate
mkdir -p "$fourstate"
if TMPDIR=${TMPDIR:-/tmp} yosys -q -l "$fourstate/yosys.log" -p "read_slang -U SYNTHESIS -I $rtl/generated -I $rtl/common \
      --top fourstate_wrap $rtl/common/bv_pkg.sv $rtl/common/mult_reg.sv $rtl/common/tie_pair.sv \
      $rtl/engine/timebase.sv $rtl/engine/delay_engine.sv \
      $rtl/control/lane_regs.sv $rtl/control/gain_regs.sv $here/fourstate_wrap.sv; \
      proc; flatten; bwmuxmap; opt -purge; memory -nomap; opt_clean; \
      write_verilog -noattr $fourstate/netlist.v" >/dev/null 2>&1 &&
   iverilog -g2012 -o "$fourstate/tb.vvp" -s tb_fourstate "$fourstate/netlist.v" \
      "$here/tb_fourstate.sv" >"$fourstate/build.log" 2>&1; then
  vvp -n "$fourstate/tb.vvp" >"$fourstate/run.log" 2>&1
  grep -E "running|FAIL|RESULT|checks" "$fourstate/run.log" | sed 's/^/  /'
  if grep -q "^RESULT fourstate PASS$" "$fourstate/run.log"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
else
  echo "unit_engine: the four-state run did not build, see $fourstate"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
