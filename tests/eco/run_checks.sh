#!/bin/bash
# ECO cone comparison on the real netlists and on broken copies
set -u

results=${ECO1_RESULTS:-build/eco1}
work=$results/checks
libs=${LIBERTY_FILES:?LIBERTY_FILES is not set}
mkdir -p $work
status=0

# Run the comparison and report whether it failed as expected
run_case() {
  local name=$1 expect=$2 released=$3 patched=$4 patterns=${5:-4096}
  if python3 flow/eco/cone_diff.py $released $patched --patch $work/$name.tcl --report $work/$name.rpt --miter $work/$name.smt2 --liberty $libs --patterns $patterns > $work/$name.log 2>&1; then
    outcome=pass
  else
    outcome=fail
  fi
  if [ $outcome = $expect ]; then
    echo "eco check: $name ${outcome}ed as expected ($(tail -n 1 $work/$name.log))"
  else
    echo "eco check: $name ${outcome}ed, expected to $expect"; tail -n 5 $work/$name.log; status=1
  fi
}

for dump in $results/released.dump $results/patched.dump; do
  test -s $dump || { echo "eco check: no $dump, run make eco1-cones first"; exit 1; }
done

# Compare the real netlists, with as many patterns as the ECO uses
run_case real pass $results/released.dump $results/patched.dump 1048576
cmp -s $work/real.tcl $results/eco_patch.tcl || { echo "eco check: the real comparison differs from the ECO's patch"; status=1; }

# Break a line of the patched dump
awk '$1 == "P" && !done { $1 = "Q"; done = 1 } { print }' $results/patched.dump > $work/garbled.dump
run_case garbled fail $results/released.dump $work/garbled.dump

# Drop a register of the released netlist from the patched one
register=$(grep -m 1 '^I {u_counters.ops' $results/patched.dump | cut -d' ' -f2-2)
awk -v name="$register" '$1 == "I" { skip = ($2 == name) } !skip' $results/patched.dump > $work/removed.dump
run_case removed fail $results/released.dump $work/removed.dump

# Stop the solver before it can answer
if python3 flow/eco/cone_diff.py $results/released.dump $results/patched.dump --patch $work/timeout.tcl --report $work/timeout.rpt --miter $work/timeout.smt2 --liberty $libs --patterns 4096 --timeout 1 > $work/timeout.log 2>&1; then
  echo "eco check: a solver stopped at once passed, expected to fail"; status=1
else
  echo "eco check: timeout failed as expected ($(tail -c 120 $work/timeout.log | tr '\n' ' '))"
fi

# Give a net a second driver
awk '/^I / { cell++ } $1 == "P" && $3 == "OUTPUT" && cell == 5000 && !done { $4 = "core_clk"; done = 1 } { print }' $results/patched.dump > $work/two_drivers.dump
run_case two_drivers fail $results/released.dump $work/two_drivers.dump

exit $status
