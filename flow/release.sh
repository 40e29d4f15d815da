#!/usr/bin/env bash
# Release run
# usage: flow/release.sh   (from a clean checkout, with an empty build folder)
set -uo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
out=build/release
make=${MAKE:-make}
mkdir -p "$out"
: > "$out/stages.tsv"

# refuse to sign off a tree with changes or a build folder with results in it
if [ -n "$(git status --porcelain --untracked-files=no)" ]; then
  echo "release: the checkout has uncommitted changes"; exit 1
fi
if [ -n "$(ls -A build | grep -v '^release$')" ]; then
  echo "release: build/ holds earlier results, start from an empty folder"; exit 1
fi
command -v rumur >/dev/null || { echo "release: rumur not found (apt-get install rumur), stage model cannot run"; exit 1; }
git rev-parse HEAD > "$out/commit.txt"
echo "release: commit $(cat "$out/commit.txt")"

declare -A pid_of stage_of start_of
running=0

# start one make target in the background, its output in build/release/STAGE.log
start() {
  local stage=$1; shift
  echo "release: $(date -u +%H:%M:%S) start $stage"
  start_of[$stage]=$(date +%s)
  ( "$@" > "$out/$stage.log" 2>&1 ) &
  pid_of[$stage]=$!
  stage_of[$!]=$stage
  running=$((running + 1))
}

# wait for the named stages, stopping everything at the first failure
wait_for() {
  local stage pid rc
  for stage in "$@"; do
    while kill -0 "${pid_of[$stage]}" 2>/dev/null || [ -z "${done_rc[$stage]:-}" ]; do
      pid=
      wait -n -p pid; rc=$?
      if [ -z "$pid" ]; then
        echo "release: stage $stage was never started"; exit 1
      fi
      finish "${stage_of[$pid]}" "$rc"
    done
  done
}

declare -A done_rc
finish() {
  local stage=$1 rc=$2 seconds
  seconds=$(( $(date +%s) - ${start_of[$stage]} ))
  done_rc[$stage]=$rc
  running=$((running - 1))
  printf '%s\t%s\t%s\n' "$stage" "$rc" "$seconds" >> "$out/stages.tsv"
  if [ "$rc" -ne 0 ]; then
    echo "release: stage $stage FAILED (exit $rc after $seconds s), see $out/$stage.log"
    tail -n 15 "$out/$stage.log"
    for other in "${!pid_of[@]}"; do
      [ -z "${done_rc[$other]:-}" ] && kill -- -"${pid_of[$other]}" 2>/dev/null; kill "${pid_of[$other]}" 2>/dev/null
    done
    echo "release: stopped at stage $stage"
    exit 1
  fi
  echo "release: $(date -u +%H:%M:%S) $stage passed in $seconds s"
}

# synthesis first, because most stages read its netlist
set -m
start synth $make synth
wait_for synth

# long stages side by side
start test $make -j4 --output-sync=target test
start pnr $make pnr
start golden $make golden
start netlist-smoke $make netlist-smoke
start soak $make soak

# checks that need the CI tests first
wait_for test
start coverage $make coverage
start mutants-all $make mutants-all

# checks on the routed image
wait_for pnr golden
start cdc $make cdc
start flash-image $make flash-image
start ooc $make ooc
wait_for cdc flash-image

wait_for soak
start rates $make rates
start fourstate $make fourstate
start system $make system
start models $make models
start model $make model

wait_for netlist-smoke coverage mutants-all ooc rates fourstate system models model

# figures of every stage
python3 flow/release_summary.py "$out" || { echo "release: summary FAILED"; exit 1; }
echo "release: every stage passed"
