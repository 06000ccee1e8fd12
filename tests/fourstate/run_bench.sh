#!/usr/bin/env bash
# Four-state runs of the top bench

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
cells=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

# Read the options
design=${FOURSTATE_DESIGN:-designs/valu.json}
work=${FOURSTATE_WORK:-build/fourstate}/bench
rtl=""
only=""
jobs=4
seeds=3
limit=300
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2 ;;
        --rtl) rtl=$2 ;;
        --only) only=$2 ;;
        --jobs) jobs=$2 ;;
        --seeds) seeds=$2 ;;
        --limit) limit=$2 ;;
        *) echo "four-state: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
if [ -z "${FOURSTATE_SIM_CMD:-}" ] || [ -z "${FOURSTATE_RANDOM_START:-}" ]; then
    echo "four-state: no simulation command, set it as make does"
    echo "four-state: FAIL"
    exit 1
fi
if ! command -v "${FOURSTATE_SIM_CMD%% *}" >/dev/null; then
    echo "four-state: simulator '${FOURSTATE_SIM_CMD%% *}' not found"
    echo "four-state: FAIL"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work/runs"
start=$(date +%s)

# List the runs and the sources
if ! "$python" tests/fourstate/bench_runs.py --design "$design" --rtl "$rtl" --cells "$cells" --files "$work/files.f" \
    --runs "$work/runs.txt" --random-seeds "$seeds" --only "$only"; then
    echo "four-state: FAIL"
    exit 1
fi
total=$(wc -l < "$work/runs.txt")
echo "four-state: $total runs of $design, $jobs at a time, logs in $work/runs"

# Run one row: name, start (x or a seed), plusargs
run_one() {
    local name=$1 begin=$2 plusargs=$3 log="$work/runs/$1.log" options="" seconds status verdict
    if [ "$begin" != x ]; then
        options="$FOURSTATE_RANDOM_START$begin"
    fi
    seconds=$(date +%s%N)
    # shellcheck disable=SC2086
    timeout "$limit" $FOURSTATE_SIM_CMD -f "$work/files.f" $options $plusargs > "$log" 2>&1
    status=$?
    seconds=$(( ($(date +%s%N) - seconds) / 100000000 ))
    seconds="$((seconds / 10)).$((seconds % 10))"
    verdict=FAIL
    if [ "$status" -eq 0 ] && grep -q "^BENCH PASS" "$log" && ! grep -q "BENCH FAIL\|^ERROR" "$log" &&
        grep -q "^sram monitor: PASS" "$log"; then
        verdict=PASS
    elif [ "$status" -eq 124 ]; then
        echo "timed out after $limit s" >> "$log"
    fi
    echo "$verdict" > "$work/runs/$name.verdict"
    echo "four-state: $verdict $name ($seconds s)"
    if [ "$verdict" = FAIL ]; then
        grep -m 3 "ERROR\|BENCH FAIL\|error:" "$log" | sed 's/^/    /'
    fi
}

# Run them side by side
running=0
while IFS='|' read -r name begin plusargs; do
    if [ "$running" -ge "$jobs" ]; then
        wait -n
        running=$((running - 1))
    fi
    run_one "$name" "$begin" "$plusargs" &
    running=$((running + 1))
done < "$work/runs.txt"
wait

# Report
passed=$(cat "$work"/runs/*.verdict 2>/dev/null | grep -c "^PASS$")
failed=$((total - passed))
echo "four-state: $passed passed, $failed failed, $(( $(date +%s) - start )) s"
if [ "$failed" -eq 0 ]; then
    echo "four-state: PASS"
    exit 0
fi
echo "four-state: FAIL"
exit 1
