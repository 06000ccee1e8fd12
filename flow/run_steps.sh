#!/bin/bash
# Runs make steps in the order given, some of them in the background, and
# starts a step only after the steps that it depends on have ended.
#
#   run_steps.sh LOGDIR STEP...
#
# A step is a make target, written as
#   NAME            run now, in the foreground
#   +NAME           start now in the background, log in LOGDIR/NAME.log
#   NAME@A,B        run once steps A and B have ended, and only if both passed
#   +NAME@A,B       the same, in the background
# A step may depend only on steps named before it. A step that is not started
# because a step it depends on failed counts as failed, and so do its own
# dependants. Each step's result goes to LOGDIR/NAME.rc, and its start and
# end times to LOGDIR/steps.times. The script waits for every background step,
# prints a table of the steps' times, and exits 1 if any step failed or was
# not started, 2 if the list is malformed.
#
# MAKE names the make command (default make) and RUN_STEPS_POLL the seconds
# between looks at a background step's result (default 10).
set -u

if [ $# -lt 2 ]; then
  echo "usage: $0 LOGDIR STEP..." >&2
  exit 2
fi
logdir=$1
shift
make_cmd=${MAKE:-make}
poll=${RUN_STEPS_POLL:-10}
mkdir -p "$logdir"
times="$logdir/steps.times"

# Parse the list and check every dependency before anything runs
declare -A seen
names=()
for entry in "$@"; do
  step=${entry#+}
  name=${step%%@*}
  deps=""
  [ "$step" != "$name" ] && deps=${step#*@}
  if [ -z "$name" ] || [ -n "${seen[$name]:-}" ]; then
    echo "run_steps: step '$entry' is empty or named twice" >&2
    exit 2
  fi
  for dep in ${deps//,/ }; do
    if [ -z "${seen[$dep]:-}" ]; then
      echo "run_steps: step '$name' depends on '$dep', which is not named before it" >&2
      exit 2
    fi
  done
  seen[$name]=1
  names+=("$name")
done

for name in "${names[@]}"; do rm -f "$logdir/$name.rc"; done
: > "$times"

now() { date -u +%H:%M:%S; }

# Record a step's result for its dependants and for the summary
finish() {
  echo "$2" > "$logdir/$1.rc.tmp" && mv "$logdir/$1.rc.tmp" "$logdir/$1.rc"
  echo "$1 end $(date +%s) $(now) $2" >> "$times"
}

# Wait until every step in a comma-separated list has ended; say which failed
wait_deps() {
  local dep rc bad=""
  for dep in ${1//,/ }; do
    while [ ! -e "$logdir/$dep.rc" ]; do sleep "$poll"; done
    rc=$(cat "$logdir/$dep.rc")
    [ "$rc" = 0 ] || bad="$bad $dep"
  done
  echo "$bad"
}

# Run one step after its dependencies, and record its result
run_step() {
  local name=$1 deps=$2 bad rc
  if [ -n "$deps" ]; then
    echo "run_steps: $(now) $name waits for ${deps//,/, }"
    bad=$(wait_deps "$deps")
    if [ -n "$bad" ]; then
      echo "run_steps: $(now) $name NOT STARTED: failed before it:$bad"
      echo "$name start $(date +%s) $(now)" >> "$times"
      finish "$name" 125
      return 125
    fi
  fi
  echo "run_steps: $(now) $name started"
  echo "$name start $(date +%s) $(now)" >> "$times"
  $make_cmd --no-print-directory "$name"
  rc=$?
  finish "$name" "$rc"
  return "$rc"
}

start=$(date +%s)
background=()
for entry in "$@"; do
  step=${entry#+}
  name=${step%%@*}
  deps=""
  [ "$step" != "$name" ] && deps=${step#*@}
  if [ "$entry" != "$step" ]; then
    echo "run_steps: $(now) $name goes to the background${deps:+ and waits for ${deps//,/, }}, log in $logdir/$name.log"
    run_step "$name" "$deps" > "$logdir/$name.log" 2>&1 &
    background+=("$name:$!")
  else
    if ! run_step "$name" "$deps"; then
      echo "run_steps: $(now) $name FAILED"
    fi
  fi
done

for entry in "${background[@]}"; do
  name=${entry%%:*}
  wait "${entry##*:}"
  echo "run_steps: $name ended with $(cat "$logdir/$name.rc"); last lines of its log:"
  tail -n 3 "$logdir/$name.log" | sed 's/^/  /'
done

# Table of the steps, in the order started
failed=""
echo "run_steps: step, start and end (UTC), seconds, result"
for name in "${names[@]}"; do
  rc=$(cat "$logdir/$name.rc" 2>/dev/null || echo missing)
  line_start=$(grep "^$name start " "$times" | tail -n 1)
  line_end=$(grep "^$name end " "$times" | tail -n 1)
  set -- $line_start
  s_epoch=${3:-0} s_clock=${4:-?}
  set -- $line_end
  e_epoch=${3:-0} e_clock=${4:-?}
  case $rc in
    0) verdict=passed ;;
    125) verdict="not started" ;;
    *) verdict="failed ($rc)" ;;
  esac
  [ "$rc" = 0 ] || failed="$failed $name"
  printf '  %-24s %s %s %6d  %s\n' "$name" "$s_clock" "$e_clock" $(( e_epoch - s_epoch )) "$verdict"
done
echo "run_steps: $(( $(date +%s) - start )) s in all"
if [ -n "$failed" ]; then
  echo "run_steps: failed or not started:$failed"
  exit 1
fi
echo "run_steps: every step passed"
