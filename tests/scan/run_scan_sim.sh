#!/usr/bin/env bash
# Scan shift simulation of one netlist

set -u
cd "$(dirname "$0")/../.."
: "${SCAN_SIM_CMD:?set SCAN_SIM_CMD to the simulation command, as make does}"
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python=${PYTHON:-python3}

# Read the options
work=""
top=""
chains=""
netlists=()
sources=()
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2 ;;
        --top) top=$2 ;;
        --chains) chains=$2 ;;
        --netlist) netlists+=("$2") ;;
        --source) sources+=("$2") ;;
        *) echo "scan sim: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
if [ -z "$work" ] || [ -z "$top" ] || [ -z "$chains" ] || [ ${#netlists[@]} -eq 0 ]; then
    echo "usage: $0 --work DIR --top MODULE --chains N --netlist FILE [--netlist FILE] [--source FILE]"
    exit 2
fi
start=$(date +%s)

# Check the inputs and the simulator
cell_models=("$models"/asap7sc7p5t_*.v "$models"/empty.v)
for input in "${netlists[@]}" "${sources[@]}" "${cell_models[@]}" tests/scan/valu_scan_tb.sv; do
    if [ ! -s "$input" ]; then
        echo "scan sim: no $input"
        echo "scan sim: FAIL ($top)"
        exit 1
    fi
done
if ! command -v "${SCAN_SIM_CMD%% *}" >/dev/null; then
    echo "scan sim: simulator '${SCAN_SIM_CMD%% *}' not found"
    echo "scan sim: FAIL ($top)"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# Trace the chains in the netlist
echo "scan sim: tracing the chains of $top in ${netlists[*]}"
trace_arguments=()
for netlist in "${netlists[@]}"; do
    trace_arguments+=(--netlist "$netlist")
done
"$python" tests/scan/scan_chains.py "${trace_arguments[@]}" --top "$top" --chains "$chains" \
    --models "${cell_models[@]}" --harness "$work/harness.sv"
trace_status=$?
if [ ! -s "$work/harness.sv" ]; then
    echo "scan sim: the trace wrote no harness"
    echo "scan sim: FAIL ($top)"
    exit 1
fi

# Map every Vt flavor to the RVT models, which have the same function
index=0
: > "$work/files.f"
for model in "${cell_models[@]}"; do
    echo "$model" >> "$work/files.f"
done
for netlist in "${netlists[@]}"; do
    sed -e 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_$index.v"
    echo "$work/netlist_$index.v" >> "$work/files.f"
    index=$((index + 1))
done
for source in "${sources[@]}" "$work/harness.sv" tests/scan/valu_scan_tb.sv; do
    echo "$source" >> "$work/files.f"
done

# Shift through every chain
echo "scan sim: simulating, log in $work/sim.log"
$SCAN_SIM_CMD -f "$work/files.f" 2>&1 | tee "$work/sim.log" | grep --line-buffered "^scan:"
sim_status=${PIPESTATUS[0]}

# Report
seconds=$(( $(date +%s) - start ))
if [ "$trace_status" -eq 0 ] && [ "$sim_status" -eq 0 ] && grep -q "^scan: PASS" "$work/sim.log"; then
    echo "scan sim: PASS ($top, $seconds s)"
    exit 0
fi
if ! grep -q "^scan: \(PASS\|FAIL\)" "$work/sim.log"; then
    tail -n 20 "$work/sim.log"
fi
echo "scan sim: FAIL ($top, $seconds s)"
exit 1
