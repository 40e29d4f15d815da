#!/usr/bin/env bash
# Top-level testbench on the synthesized netlist
# usage: flow/netlist_smoke.sh [SCENARIO]
# The netlist is synthesized by flow/synth.tcl with SIM_REGPORT defined, because the testbench
# drives the simulation register port. Everything else is the release synthesis.
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=${SMOKE_BUILD:-build/netlist_smoke}
testbench=${SMOKE_TB:-tests/tb/tb_top.sv}
scenarios=${SMOKE_SCENARIOS:-tests/tb/scenarios.py}
jobs=${TB_JOBS:-8}
cells=$(yosys-config --datdir)/ecp5
mkdir -p "$out/synth"

# pick the shortest scenario unless one is named
# A case may report on stdout while it is built, so that output goes to stderr here.
scenario=${1:-}
if [ -z "$scenario" ]; then
  scenario=$(python3 - "$scenarios" <<'EOF'
import contextlib, importlib.util, sys
spec = importlib.util.spec_from_file_location("scenarios", sys.argv[1])
module = importlib.util.module_from_spec(spec)
spec.loader.exec_module(module)
lengths = {}
for name, make in module.CASES.items():
    with contextlib.redirect_stdout(sys.stderr):
        case = make()
    lengths[name] = case.scenario.lead + case.scenario.slots
print(min(lengths, key=lambda name: (lengths[name], name)))
EOF
  ) || { echo "netlist_smoke: FAIL, could not list the scenarios"; exit 1; }
fi
listed=$(python3 "$scenarios" --list) || { echo "netlist_smoke: FAIL, could not list the scenarios"; exit 1; }
if ! tr ' ' '\n' <<< "$listed" | grep -qx -- "$scenario"; then
  echo "netlist_smoke: FAIL, '$scenario' is not a scenario of $scenarios"
  exit 1
fi
echo "netlist_smoke: scenario $scenario"

# write the vectors before the long synthesis and build, so a model failure shows at once
dir=$out/$scenario
mkdir -p "$dir"
if ! python3 "$scenarios" --scenario "$scenario" --out "$dir" > "$dir/vectors.log" 2>&1; then
  echo "netlist_smoke: FAIL, the model could not write the vectors, see $dir/vectors.log"
  exit 1
fi

# synthesize with the simulation register port
echo "netlist_smoke: synthesizing with SIM_REGPORT"
sed -e 's/^yosys read_slang /yosys read_slang -D SIM_REGPORT /' flow/synth.tcl > "$out/synth/synth.tcl"
grep -q 'SIM_REGPORT' "$out/synth/synth.tcl" || { echo "netlist_smoke: FAIL, no read_slang in flow/synth.tcl"; exit 1; }
if ! SYNTH_OUT=$out/synth yosys -q -l "$out/synth/yosys.log" -c "$out/synth/synth.tcl" > /dev/null 2>&1; then
  echo "netlist_smoke: FAIL, synthesis failed, see $out/synth/yosys.log"
  exit 1
fi
[ -f "$out/synth/bivalve_top.json" ] || { echo "netlist_smoke: FAIL, synthesis wrote no netlist"; exit 1; }
yosys -q -p "read_json $out/synth/bivalve_top.json; write_verilog -noattr $out/netlist.v" || {
  echo "netlist_smoke: FAIL, could not write the netlist"; exit 1; }
grep -E 'DP16KD|MULT18X18D|TRELLIS_FF|LUT4' "$out/synth/utilization.txt" | sed 's/^/netlist_smoke: /'

# build the testbench around the netlist, with TB_NETLIST hiding its probes of RTL internals
echo "netlist_smoke: building with Verilator"
start=$SECONDS
if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ps/1ps -DSIM_REGPORT -DTB_NETLIST \
     --top-module tb_top -I"$cells" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$(yosys-config --datdir)/simcells.v" \
     tests/netlist/ecp5_ram_mult.v \
     sim/ecp5/*.v "$out/netlist.v" "$testbench" -Mdir "$out/obj" -o tb_top -j "$jobs" \
     > "$out/build.log" 2>&1; then
  grep -m 20 '%Error' "$out/build.log"
  echo "netlist_smoke: FAIL, the testbench did not build on the netlist, see $out/build.log"
  exit 1
fi
echo "netlist_smoke: built in $((SECONDS - start)) s"

# run the scenario on the netlist
echo "netlist_smoke: running"
start=$SECONDS
# shellcheck disable=SC2046
timeout "${SMOKE_TIMEOUT:-7200}" "$out/obj/tb_top" $(cat "$dir/args.txt") > "$dir/sim.log" 2>&1
line=$(grep -E '^(PASS|FAIL) ' "$dir/sim.log" | tail -n 1)
echo "netlist_smoke: ${line:-FAIL $scenario: no result line, see $dir/sim.log} ($((SECONDS - start)) s)"
case $line in
  PASS*) exit 0 ;;
  *) exit 1 ;;
esac
