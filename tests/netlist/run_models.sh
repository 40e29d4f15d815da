#!/usr/bin/env bash
# Check the block RAM and multiplier models against the RTL they are mapped from
set -uo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/netlist
out=${MODELS_BUILD:-$root/build/netlist_models}
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out"

# synthesize the check design and rename the netlist beside the RTL
echo "models: synthesizing the check design"
yosys -q -l "$out/yosys.log" -p "read_verilog $here/model_check.v; synth_ecp5 -nowidelut -top model_check; \
  rename model_check model_check_netlist; tee -q -o $out/utilization.txt stat; write_verilog -noattr $out/netlist.v" || {
  echo "models: synthesis failed"; echo "0 passed, 1 failed"; exit 1; }
grep -E "DP16KD|MULT18X18D" "$out/utilization.txt" | sed 's/^/models: /'

# simulate the RTL and the netlist side by side
echo "models: simulating"
iverilog -g2012 -o "$out/models.vvp" -s model_check_tb -I "$cells" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" \
  "${MODELS_FILE:-$here/ecp5_ram_mult.v}" "$root/sim/ecp5/DP16KD.v" "$here/model_check.v" "$out/netlist.v" "$here/model_check_tb.v" \
  > "$out/build.log" 2>&1 || { cat "$out/build.log"; echo "0 passed, 1 failed"; exit 1; }
vvp -n "$out/models.vvp" | tee "$out/sim.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/sim.log" | tail -n 1)
[ -n "$line" ] || { echo "0 passed, 1 failed"; exit 1; }
[ "$(echo "$line" | cut -d' ' -f3)" = 0 ] || exit 1

# check mult_reg's simulation branch against its MULT18X18D with registers
echo "models: synthesizing the registered multiplier check"
yosys -q -l "$out/mult_yosys.log" -p "read_slang -v $cells/cells_bb.v --empty-blackboxes --top mult_wrap \
  $root/rtl/common/mult_reg.sv $here/mult_reg_check.sv; synth_ecp5 -top mult_wrap; \
  rename mult_wrap mult_wrap_netlist; write_verilog -noattr $out/mult_netlist.v" || {
  echo "models: multiplier synthesis failed"; echo "0 passed, 1 failed"; exit 1; }
grep -q "MULT18X18D" "$out/mult_netlist.v" || { echo "models: no MULT18X18D in the netlist"; echo "0 passed, 1 failed"; exit 1; }
echo "models: simulating the registered multipliers"
iverilog -g2012 -o "$out/mult.vvp" -s mult_reg_check_tb "${MODELS_FILE:-$here/ecp5_ram_mult.v}" \
  "$out/mult_netlist.v" "$root/rtl/common/mult_reg.sv" "$here/mult_reg_check.sv" "$here/mult_reg_check_tb.sv" \
  > "$out/mult_build.log" 2>&1 || { cat "$out/mult_build.log"; echo "0 passed, 1 failed"; exit 1; }
vvp -n "$out/mult.vvp" | tee "$out/mult_sim.log"
line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$out/mult_sim.log" | tail -n 1)
[ -n "$line" ] || { echo "0 passed, 1 failed"; exit 1; }
[ "$(echo "$line" | cut -d' ' -f3)" = 0 ]
