#!/bin/bash
# Checks of flow/run_steps.sh, which orders the steps of make signoff, on
# stand-in steps (steps.mk): a dependant starts only after the step it
# depends on has ended, builds still overlap a background step, a failed
# step keeps its dependants from starting and fails the run, and a malformed
# list runs nothing. The same checks then run against a broken copy of the
# runner that does not wait, and must fail there.
set -u
here=$(cd "$(dirname "$0")" && pwd)
runner=${1:-$here/../../flow/run_steps.sh}
work=$(mktemp -d /tmp/run_steps_check.XXXXXX)
export RUN_STEPS_POLL=1
fails=0

fail() { echo "run_steps check: FAIL: $*"; fails=$((fails + 1)); }

epoch() { awk -v s="$2" -v k="$3" '$1 == s && $2 == k { print $3 }' "$1/steps.times" | tail -n 1; }

run() {  # run DIR TILE_RC STEP...
  local dir=$1 rc=$2
  shift 2
  rm -rf "$dir"; mkdir -p "$dir"
  MAKE="make -f $here/steps.mk STEP_DIR=$dir TILE_RC=$rc" bash "$runner" "$dir" "$@" > "$dir/out.txt" 2>&1
}

checks() {  # checks RUNNER_LABEL
  local d rc
  # 1. Order: top and eco wait for tile; top-build overlaps it
  d=$work/order
  run "$d" 0 build +tile top-build +top@tile eco@tile last
  rc=$?
  [ "$rc" = 0 ] || fail "a passing list exited $rc"
  for s in build tile top-build top eco last; do
    [ -e "$d/$s.ran" ] || fail "step $s did not run"
  done
  local tile_end top_start eco_start build_start
  tile_end=$(epoch "$d" tile end)
  top_start=$(epoch "$d" top start)
  eco_start=$(epoch "$d" eco start)
  build_start=$(epoch "$d" top-build start)
  if [ -z "$tile_end" ] || [ -z "$top_start" ] || [ -z "$eco_start" ] || [ -z "$build_start" ]; then
    fail "steps.times lacks a start or end"
  else
    [ "$top_start" -ge "$tile_end" ] || fail "top started at $top_start, before tile ended at $tile_end"
    [ "$eco_start" -ge "$tile_end" ] || fail "eco started at $eco_start, before tile ended at $tile_end"
    [ "$build_start" -lt "$tile_end" ] || fail "top-build did not overlap the tile's step"
  fi
  grep -q "every step passed" "$d/out.txt" || fail "a passing list does not say that every step passed"

  # 2. A failing tile: its dependants do not start, the run fails and says so
  d=$work/tile_fails
  run "$d" 1 build +tile top-build +top@tile eco@tile last
  rc=$?
  [ "$rc" = 1 ] || fail "a failing tile step gave exit $rc, not 1"
  [ -e "$d/top.ran" ] && fail "top started although tile failed"
  [ -e "$d/eco.ran" ] && fail "eco started although tile failed"
  [ -e "$d/last.ran" ] || fail "an independent step after the failure did not run"
  grep -q "failed or not started: tile top eco" "$d/out.txt" || fail "the summary does not name tile, top and eco"

  # 3. A dependency that is not named before its dependant: nothing runs
  d=$work/malformed
  run "$d" 0 build +top@tile +tile
  rc=$?
  [ "$rc" = 2 ] || fail "a malformed list gave exit $rc, not 2"
  [ -e "$d/build.ran" ] && fail "a malformed list ran a step"
}

echo "run_steps check: the runner"
before=$fails
checks
[ "$fails" = "$before" ] && echo "run_steps check: the runner passes"
good_fails=$fails

# The broken copy must fail: like the runner before the order was made
# explicit, it starts a dependant at once, without waiting
broken=$work/run_steps_broken.sh
sed 's|bad=$(wait_deps "$deps")|bad=""|' "$runner" > "$broken"
if cmp -s "$runner" "$broken"; then
  fail "the broken copy could not be made"
else
  runner=$broken
  fails=0
  checks > "$work/broken.txt" 2>&1
  if [ "$fails" = 0 ]; then
    echo "run_steps check: FAIL: the checks pass on a runner that does not wait"
    good_fails=$((good_fails + 1))
  else
    echo "run_steps check: the runner that does not wait fails, as it should:"
    sed 's/^/  /' "$work/broken.txt"
  fi
fi

rm -rf "$work"
if [ "$good_fails" != 0 ]; then
  echo "run_steps check: FAILED"
  exit 1
fi
echo "run_steps check: PASS"
