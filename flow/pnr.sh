#!/usr/bin/env bash
# Place, route and pack the board image
# usage: flow/pnr.sh [--pack-only] [--seed N] [--placer heap|static] [--router router1|router2]
#                    [--floorplan FILE|none] [--dump] NETLIST OUTDIR
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seed=1
mode=full
placer=static
router=router1
floorplan=$root/flow/floorplan_blocks.py
dump=
args=()
while [ $# -gt 0 ]; do
  case $1 in
    --pack-only) mode=pack; shift ;;
    --seed) seed=$2; shift 2 ;;
    --placer) placer=$2; shift 2 ;;
    --router) router=$2; shift 2 ;;
    --floorplan) floorplan=$2; shift 2 ;;
    --dump) dump=1; shift ;;
    *) args+=("$1"); shift ;;
  esac
done
if [ ${#args[@]} -ne 2 ]; then
  echo "usage: flow/pnr.sh [--pack-only] [--seed N] [--placer P] [--router R] [--floorplan F|none] [--dump] NETLIST OUTDIR" >&2
  exit 2
fi
netlist=${args[0]}
out=${args[1]}
lpf=$root/constraints/bivalve.lpf
for file in "$netlist" "$lpf"; do
  [ -f "$file" ] || { echo "pnr: missing $file" >&2; exit 1; }
done
mkdir -p "$out"

# Take the folder's lock, refusing a second run in the same folder
source "$root/flow/folder_lock.sh"
lock_folder pnr "$out"

# Clear the results of an earlier run
rm -f "$out"/{nextpnr.log,nextpnr-pack.log,report.json,routed.json,floorplan.txt,placement.json} \
      "$out"/{bivalve_top.config,bivalve_top.bit,cdc.md}

# Pack only, which checks every pin constraint and the clock network
if [ $mode = pack ]; then
  echo "pnr: packing $netlist"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf "$lpf" --json "$netlist" \
    --pack-only --log "$out/nextpnr-pack.log" > /dev/null 2>&1 || {
    grep -E "ERROR|Error" "$out/nextpnr-pack.log" >&2 || true
    echo "pnr: packing failed, see $out/nextpnr-pack.log" >&2; exit 1; }
  grep -E "Info: Device utilisation" -A 40 "$out/nextpnr-pack.log" | grep -E "TRELLIS_COMB|TRELLIS_FF|DP16KD|MULT18X18D|TRELLIS_IO|EHXPLLL|IOLOGIC|DELAY" || true
  echo "pnr: packing passed"
  exit 0
fi

# Place and route with the block RAMs and multipliers at planned sites
# The floorplan script prints to standard output, kept beside the log. With --dump the
# placement is also written for flow/placement_sta.py before routing starts.
pre_place=()
if [ "$floorplan" != none ]; then
  [ -f "$floorplan" ] || { echo "pnr: missing $floorplan" >&2; exit 1; }
  pre_place=(--pre-place "$floorplan")
fi
pre_route=()
if [ -n "$dump" ]; then
  export PLACE_DUMP=$out/placement.json PLACE_DUMP_ROUTE=1
  pre_route=(--pre-route "$root/flow/placement_dump.py")
fi

# Stop a seed that has not finished within the time limit, 90 minutes unless PNR_TIMEOUT is set
limit=${PNR_TIMEOUT:-5400}
echo "pnr: placing and routing $netlist, seed $seed, $placer placer, $router, floorplan $floorplan"
timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf "$lpf" --json "$netlist" \
  --placer "$placer" --router "$router" "${pre_place[@]}" "${pre_route[@]}" --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report --write "$out/routed.json" \
  --log "$out/nextpnr.log" --textcfg "$out/bivalve_top.config" > "$out/floorplan.txt" 2>&1 || {
  status=$?
  [ $status -eq 124 ] && echo "pnr: seed $seed stopped after $limit s without finishing" >&2
  grep -E "ERROR|Error|FAIL" "$out/nextpnr.log" | tail -n 20 >&2 || true
  echo "pnr: place and route failed, see $out/nextpnr.log" >&2; exit 1; }
grep -E "Max frequency for clock" "$out/nextpnr.log" | tail -n 12

# Pack the bitstream, naming the golden image at address 0 as the next boot image
echo "pnr: packing the bitstream"
ecppack --bootaddr 0 --compress "$out/bivalve_top.config" --bit "$out/bivalve_top.bit"
echo "pnr: wrote $out/bivalve_top.bit"
