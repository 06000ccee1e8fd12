#!/usr/bin/env bash
# Four-state bench runs and their broken copies

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
work=${FOURSTATE_WORK:-build/fourstate}
design=${FOURSTATE_DESIGN:-designs/valu.json}
jobs=4
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2 ;;
        --jobs) jobs=$2 ;;
        *) echo "four-state check: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
status=0
start=$(date +%s)

# Run the real RTL, which must pass
echo "four-state check: every run on the RTL"
if tests/fourstate/run_bench.sh --work "$work/bench" --jobs "$jobs"; then
    echo "four-state check: RTL passed"
else
    echo "four-state check: RTL FAILED"
    status=1
fi

# Run a broken copy, which must fail with the message given; $1 fault, $2 runs, $3 message
broken() {
    local fault=$1 only=$2 message=$3 folder="$work/$1"
    echo "four-state check: broken copy $fault, runs $only"
    mkdir -p "$folder"
    if ! "$python" tests/fourstate/break_rtl.py "$fault" "$folder/rtl" --design "$design"; then
        echo "four-state check: could not make the broken copy $fault"
        status=1
        return
    fi
    if tests/fourstate/run_bench.sh --work "$folder/bench" --rtl "$folder/rtl" --only "$only" --jobs "$jobs" \
        > "$folder/bench.log" 2>&1; then
        echo "four-state check: $fault passed, but must fail"
        status=1
    elif grep -h -m 2 -e "$message" "$folder"/bench/runs/*.log; then
        echo "four-state check: $fault failed as it must"
    else
        tail -n 20 "$folder/bench.log"
        echo "four-state check: $fault did not fail with '$message'"
        status=1
    fi
}

# Unknown exports from an unknown start
broken unmasked_sign "test=float,start=x" "ERROR export .* is xxxxxxxx"

# An SRAM enable that no request booked
broken read_held_on "test=workload,start=x" "sram monitor: unbooked read of u_rf_b1_z"

# Assertions that judge the random start state
broken early_checks "test=reset_core,start=random1" "^ERROR: $work/early_checks/rtl/"

echo "four-state check: $(( $(date +%s) - start )) s"
if [ "$status" -eq 0 ]; then
    echo "four-state check: PASS (every run as expected)"
else
    echo "four-state check: FAIL"
fi
exit "$status"
