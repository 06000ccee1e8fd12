#!/usr/bin/env bash
# Four-state reset simulation of one netlist

set -u
cd "$(dirname "$0")/../.."
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python=${PYTHON:-python3}

# Read the options
work=""
level=""
netlists=()
sources=()
while [ $# -gt 0 ]; do
    case $1 in
        --work) work=$2 ;;
        --level) level=$2 ;;
        --netlist) netlists+=("$2") ;;
        --source) sources+=("$2") ;;
        *) echo "xprop sim: unknown option $1"; exit 2 ;;
    esac
    shift 2
done
case $level in
    valu_lane)
        command=${XPROP_LANE_SIM_CMD:-}
        bench=tests/xprop/valu_lane_xprop_tb.sv
        scope=valu_lane_xprop_tb.dut
        ;;
    valu)
        command=${XPROP_SIM_CMD:-}
        bench=tests/xprop/valu_xprop_tb.sv
        scope=valu_xprop_tb.dut
        ;;
    *)
        echo "usage: $0 --work DIR --level valu_lane|valu --netlist FILE [--netlist FILE] [--source FILE]"
        exit 2
        ;;
esac
if [ -z "$work" ] || [ ${#netlists[@]} -eq 0 ]; then
    echo "usage: $0 --work DIR --level valu_lane|valu --netlist FILE [--netlist FILE] [--source FILE]"
    exit 2
fi
if [ -z "$command" ]; then
    echo "xprop sim: no simulation command for $level, set it as make does"
    echo "xprop sim: FAIL ($level)"
    exit 1
fi
start=$(date +%s)

# Check the inputs and the simulator
cell_models=("$models"/asap7sc7p5t_*.v "$models"/empty.v)
for input in "${netlists[@]}" "${sources[@]}" "${cell_models[@]}" "$bench"; do
    if [ ! -s "$input" ]; then
        echo "xprop sim: no $input"
        echo "xprop sim: FAIL ($level)"
        exit 1
    fi
done
if ! command -v "${command%% *}" >/dev/null; then
    echo "xprop sim: simulator '${command%% *}' not found"
    echo "xprop sim: FAIL ($level)"
    exit 1
fi
rm -rf "$work"
mkdir -p "$work"

# List the valid flops to watch
probe_arguments=()
for netlist in "${netlists[@]}"; do
    probe_arguments+=(--netlist "$netlist")
done
if ! "$python" tests/xprop/xprop_probe.py "${probe_arguments[@]}" --top "$level" --scope "$scope" \
    --output "$work/probe.sv"; then
    echo "xprop sim: FAIL ($level)"
    exit 1
fi

# Map every Vt flavor to the RVT models, which have the same function
index=0
printf '%s\n' "${cell_models[@]}" > "$work/files.f"
for netlist in "${netlists[@]}"; do
    sed -e 's/_ASAP7_75t_\(L\|SL\)\b/_ASAP7_75t_R/g' "$netlist" > "$work/netlist_$index.v"
    echo "$work/netlist_$index.v" >> "$work/files.f"
    index=$((index + 1))
done
printf '%s\n' "${sources[@]}" "$work/probe.sv" "$bench" >> "$work/files.f"

# Simulate from the unknown start
echo "xprop sim: simulating $level from an unknown state, log in $work/sim.log"
$command -f "$work/files.f" 2>&1 | tee "$work/sim.log" | grep --line-buffered "^xprop:"
sim_status=${PIPESTATUS[0]}

# Report
seconds=$(( $(date +%s) - start ))
if [ "$sim_status" -eq 0 ] && grep -q "^xprop: PASS" "$work/sim.log"; then
    echo "xprop sim: PASS ($level, $seconds s)"
    exit 0
fi
if ! grep -q "^xprop: \(PASS\|FAIL\)" "$work/sim.log"; then
    tail -n 20 "$work/sim.log"
fi
echo "xprop sim: FAIL ($level, $seconds s)"
exit 1
