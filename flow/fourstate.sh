#!/usr/bin/env bash
# Four-state run on the synthesized netlist
# usage: flow/fourstate.sh [NETLIST.json] [--inject-x PORT]
# --inject-x feeds an unknown value into the register that drives PORT, and the run must then fail.
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
netlist=build/synth/bivalve_top.json
inject=""
while [ $# -gt 0 ]; do
  case $1 in
    --inject-x) inject=$2; shift 2 ;;
    *) netlist=$1; shift ;;
  esac
done
out=${FOURSTATE_BUILD:-build/fourstate}
mkdir -p "$out"
cells=$(yosys-config --datdir)/ecp5

if [ ! -f "$netlist" ]; then
  echo "fourstate: FAIL, no synthesized netlist at $netlist"
  exit 1
fi

# break the register behind one output to show that the check sees it
if [ -n "$inject" ]; then
  echo "fourstate: feeding X into the register that drives $inject"
  python3 - "$netlist" "$inject" "$out/injected.json" <<'EOF'
import json, sys
design = json.load(open(sys.argv[1]))
module = next(m for m in design["modules"].values() if m.get("attributes", {}).get("top"))
port, _, bit = sys.argv[2].partition("[")
pad = module["ports"][port]["bits"][int(bit.rstrip("]") or 0)]
flops = [c for c in module["cells"].values() if c["type"] == "TRELLIS_FF" and c["connections"]["Q"] == [pad]]
if not flops:
    sys.exit(f"fourstate: no register drives {sys.argv[2]} directly")
flops[0]["connections"]["DI"] = ["x"]
json.dump(design, open(sys.argv[3], "w"))
EOF
  netlist=$out/injected.json
fi

# check the converted cells against the yosys cell models
bash tests/netlist/check_fourstate_cells.sh "$out/cells" || {
  echo "fourstate: FAIL, the converted cells do not match the yosys cell models"; exit 1; }

# write the netlist as Verilog, with the LUT and carry cells as gate expressions and the
# registers renamed to the four-state register model
echo "fourstate: writing $netlist as Verilog"
yosys -q -l "$out/yosys.log" -p "read_json $netlist; techmap -map tests/netlist/fourstate_cells.v; simplemap; \
  opt_expr -mux_bool -keepdc; opt_clean; chtype -map TRELLIS_FF fourstate_ff; tee -q -o $out/cells.txt stat; \
  write_verilog -noattr $out/netlist.v" || { echo "fourstate: FAIL, yosys could not convert the netlist"; exit 1; }
if grep -qE '^ +[0-9]+ +(LUT4|CCU2C|TRELLIS_FF)$' "$out/cells.txt"; then
  echo "fourstate: FAIL, cells left unconverted"
  exit 1
fi
grep -E '^ +[0-9]+ +(fourstate_ff|DP16KD|MULT18X18D|TRELLIS_DPR16X4|\$_MUX_|\$_AND_|\$_OR_|\$_XOR_|\$_NOT_)$' "$out/cells.txt" |
  sed 's/^ */fourstate: /' || true

# build with the register model, the yosys RAM and buffer models, the RAM and multiplier
# models and the I/O and clock models
echo "fourstate: building with Icarus"
start=$SECONDS
iverilog -g2012 -o "$out/fourstate.vvp" -s fourstate_tb -I "$cells" \
  "$cells/common_sim.vh" "$(yosys-config --datdir)/simcells.v" tests/netlist/fourstate_ff.v \
  tests/netlist/ecp5_ram_mult.v sim/ecp5/*.v \
  "$out/netlist.v" tests/netlist/fourstate_tb.v > "$out/build.log" 2>&1 || {
  grep -v -i warning "$out/build.log" | head -n 20
  echo "fourstate: FAIL, the netlist did not build, see $out/build.log"
  exit 1
}
echo "fourstate: built in $((SECONDS - start)) s"

# run and read the verdict
echo "fourstate: running"
start=$SECONDS
timeout "${FOURSTATE_TIMEOUT:-3600}" vvp -n "$out/fourstate.vvp" | tee "$out/sim.log" || true
echo "fourstate: simulation took $((SECONDS - start)) s"
if ! grep -q '^fourstate: PASS' "$out/sim.log"; then
  grep -q '^fourstate: FAIL' "$out/sim.log" || echo "fourstate: FAIL, the run gave no verdict"
  exit 1
fi
