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

declare -A pid_of stage_of start_of done_rc
running=0

# Tag every process of a stage through its environment, and stop a stage by its tag
# timeout, mutants.py and orphaned children leave the stage's process group, so a group kill misses
# them. The variable is named after this run, so a release run inside a stage (the stop test of
# make test) adds its own tag and keeps the outer one.
tag=BIVALVE_RELEASE_$$_$(date +%s)

tagged() {
  grep -lz "^$tag=$1" /proc/[0-9]*/environ 2>/dev/null | cut -d/ -f3
}

# stop every process of every stage, with SIGKILL for any left after five seconds
stop_all() {
  local pids attempt
  for attempt in $(seq 1 20); do
    pids=$(tagged "")
    [ -z "$pids" ] && return 0
    if [ "$attempt" -le 10 ]; then
      kill -TERM $pids 2>/dev/null
    else
      kill -KILL $pids 2>/dev/null
    fi
    sleep 0.5
  done
  pids=$(tagged "")
  [ -z "$pids" ] && return 0
  echo "release: processes still running after SIGKILL: $(echo $pids)"
  return 1
}

trap 'echo "release: interrupted, stopping every stage"; stop_all; exit 1' INT TERM HUP

# start one make target in the background, its output in build/release/STAGE.log
start() {
  local stage=$1; shift
  echo "release: $(date -u +%H:%M:%S) start $stage"
  start_of[$stage]=$(date +%s)
  ( export "$tag=$stage"; exec "$@" > "$out/$stage.log" 2>&1 ) &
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
        echo "release: stage $stage was never started"; stop_all; exit 1
      fi
      finish "${stage_of[$pid]}" "$rc"
    done
  done
}

finish() {
  local stage=$1 rc=$2 seconds left
  seconds=$(( $(date +%s) - ${start_of[$stage]} ))
  done_rc[$stage]=$rc
  running=$((running - 1))

  # fail a stage that passed but left processes behind, because they could still write its results
  left=$(tagged "$stage\$")
  if [ "$rc" -eq 0 ] && [ -n "$left" ]; then
    echo "release: stage $stage left processes running: $(echo $left)"
    rc=1
  fi
  printf '%s\t%s\t%s\n' "$stage" "$rc" "$seconds" >> "$out/stages.tsv"
  if [ "$rc" -ne 0 ]; then
    echo "release: stage $stage FAILED (exit $rc after $seconds s), see $out/$stage.log"
    tail -n 15 "$out/$stage.log"
    echo "release: stopping every stage"
    stop_all
    echo "release: stopped at stage $stage"
    exit 1
  fi
  echo "release: $(date -u +%H:%M:%S) $stage passed in $seconds s"
}

# synthesis first, because most stages read its netlist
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

# checks on the routed image, and the engine size from the per-unit utilization
wait_for pnr golden
start cdc $make cdc
start flash-image $make flash-image
start ooc $make ooc
start utilization $make utilization
wait_for cdc flash-image

wait_for soak
start rates $make rates
start fourstate $make fourstate
start system $make system
start models $make models
start model $make model

wait_for netlist-smoke coverage mutants-all ooc utilization rates fourstate system models model

# figures of every stage
python3 flow/release_summary.py "$out" || { echo "release: summary FAILED"; exit 1; }
echo "release: every stage passed"
