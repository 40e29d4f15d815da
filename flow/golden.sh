#!/usr/bin/env bash
# Golden image build
# usage: flow/golden.sh [--seeds "1 2 3 4"] [--committed N] [OUTDIR]
set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
seeds="1 2 3 4"
committed=1
args=()
while [ $# -gt 0 ]; do
  case $1 in
    --seeds) seeds=$2; shift 2 ;;
    --committed) committed=$2; shift 2 ;;
    *) args+=("$1"); shift ;;
  esac
done
out=${args[0]:-$root/build/golden}
mkdir -p "$out"
out=$(cd "$out" && pwd)
lpf=$root/constraints/bivalve.lpf
cd "$root"

# Take the folder's lock, refusing a second run in the same folder
source flow/folder_lock.sh
lock_folder golden "$out"

# Check the golden ports against the pin plan
python3 flow/golden_pins.py --top rtl/golden/golden_top.sv --lpf "$lpf"

# Synthesize the golden top level
echo "golden: synthesizing rtl/golden/golden_top.sv"
cells=$(yosys-config --datdir)/ecp5/cells_bb.v
TMPDIR=/tmp yosys -q -l "$out/yosys.log" -p "
  read_slang -f flow/golden_sources.f -v $cells -v flow/ecp5_blackboxes.v --empty-blackboxes --top golden_top
  synth_ecp5 -nowidelut -top golden_top
  tee -q -o $out/utilization.txt stat
  write_json $out/golden_top.json"
echo "golden: wrote $out/golden_top.json"

# Place and route each seed at full size, two at a time
# The row-plan floorplan of the primary image places the lanes, which this image does not have.
route_seed() {
  local dir=$out/seed$1
  mkdir -p "$dir"
  nextpnr-ecp5 --85k --package CABGA756 --speed 8 --lpf "$lpf" --json "$out/golden_top.json" \
    --seed "$1" --report "$dir/report.json" --detailed-timing-report --write "$dir/routed.json" \
    --log "$dir/nextpnr.log" --textcfg "$dir/golden_top.config" > /dev/null 2>&1 || true
  grep -E "Max frequency for clock" "$dir/nextpnr.log" | tail -n 2 | sed "s/^/golden: seed $1: /"
}

running=0
for seed in $seeds; do
  echo "golden: placing and routing seed $seed"
  route_seed "$seed" &
  running=$((running + 1))
  if [ $running -ge 2 ]; then
    wait -n
    running=$((running - 1))
  fi
done
wait

# Tabulate every clock and the hold result, failing unless the committed seed and another meet them
python3 flow/pnr_summary.py "$out" $seeds --committed "$committed" | tee "$out/summary.md"

# Pack with the primary image as next boot address and check the option in the bitstream
echo "golden: packing seed $committed with next boot address 0x400000"
ecppack --bootaddr 0x400000 --compress "$out/seed$committed/golden_top.config" --bit "$out/golden_top.bit"
python3 flow/flash_image.py --check-boot "$out/golden_top.bit" 0x400000
echo "golden: wrote $out/golden_top.bit"
