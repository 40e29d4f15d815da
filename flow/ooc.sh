#!/usr/bin/env bash
# Out-of-context timing of one unit
# usage: flow/ooc.sh TOP MHZ OUTDIR SOURCE... [--seed N]
set -euo pipefail

top=$1; mhz=$2; out=$3; shift 3
seed=1
sources=()
while [ $# -gt 0 ]; do
  case $1 in
    --seed) seed=$2; shift 2 ;;
    *) sources+=("$1"); shift ;;
  esac
done
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$out"

# Take the folder's lock, refusing a second run in the same folder
source "$root/flow/folder_lock.sh"
lock_folder ooc "$out"

# synthesize
echo "ooc: synthesizing $top"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
yosys -q -l "$out/yosys.log" -p "read_slang -I $root/rtl/generated -I $root/rtl/common -v $cells -v $root/flow/ecp5_blackboxes.v --empty-blackboxes --top $top ${sources[*]}; synth_ecp5 -nowidelut -top $top -json $out/$top.json; tee -o $out/utilization.txt stat"

# place and route without I/O
echo "ooc: placing and routing $top at $mhz MHz, seed $seed"
# A routed unit that misses the frequency ends nextpnr with an error after its report, so it
# exits with status 3 and its figures, and any other failure with status 1.
status=0
nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq "$mhz" --seed "$seed" \
  --json "$out/$top.json" --report "$out/report.json" --log "$out/nextpnr.log" --placer heap >/dev/null 2>&1 || status=$?
if [ $status -ne 0 ]; then
  if grep -q "Info: Routing complete" "$out/nextpnr.log" && grep -q "^ERROR: Max frequency for clock" "$out/nextpnr.log"; then
    echo "ooc: $top routed but misses $mhz MHz"
    status=3
  else
    echo "ooc: nextpnr failed, see $out/nextpnr.log"; exit 1
  fi
fi

# summarize
# The placer reports its own estimate first, so only the figures after routing are kept.
{
  grep -E "Info: (Device utilisation|\s+TRELLIS_COMB|\s+MULT18X18D|\s+DP16KD|\s+TRELLIS_FF)" "$out/nextpnr.log"
  sed -n '/Info: Routing complete/,$p' "$out/nextpnr.log" | grep -E "Max frequency for clock"
} | tee "$out/summary.txt"
grep -q "Max frequency for clock" "$out/summary.txt" || { echo "ooc: no timing figure in the report"; exit 1; }
exit $status
