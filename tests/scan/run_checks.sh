#!/usr/bin/env bash
# Scan shift check runs

set -u
cd "$(dirname "$0")/../.."
models=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
python=${PYTHON:-python3}
level=${1:-valu_lane}
lane_netlist=${LANE_NETLIST:-build/valu_lane/8_final.v}
work=${NETLIST_SIM_WORK:-build/netlist_sim}/scan/$level
status=0

# Pick the netlist and the chains to break for the level
case $level in
    valu_lane)
        netlist=$lane_netlist
        chains=4
        others=()
        sources=()
        open_chain=2
        cut_chain=1
        ;;
    valu)
        netlist=${VALU_NETLIST:-build/valu/8_final.v}
        chains=12
        others=(--netlist "$lane_netlist")
        sources=(--source sim/fakeram7_64x256.sv --source sim/fakeram_256x128.sv)
        open_chain=9
        cut_chain=11
        ;;
    *)
        echo "scan check: unknown level $level"
        exit 2
        ;;
esac
for input in "$netlist" "$lane_netlist"; do
    if [ ! -s "$input" ]; then
        echo "scan check: no $input"
        echo "scan check: FAIL ($level)"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Simulate one netlist; $1 run name, $2 netlist
run() {
    tests/scan/run_scan_sim.sh --work "$work/$1" --top "$level" --chains "$chains" \
        --netlist "$2" "${others[@]}" "${sources[@]}" 2>&1 | tee "$work/$1.log"
    return "${PIPESTATUS[0]}"
}

# Run the real netlist, which must pass
echo "scan check: $level, $netlist"
if run real "$netlist"; then
    echo "scan check: $level passed"
else
    echo "scan check: $level FAILED"
    status=1
fi

# Run a broken copy, which must fail on the named chain; $1 run name, $2 expected line, then the fault
expect_failure() {
    local name=$1 expected=$2
    shift 2
    echo "scan check: broken copy $name"
    if ! "$python" tests/scan/break_chain.py "$netlist" "$work/$name.v" --top "$level" \
        --models "$models"/asap7sc7p5t_*.v "$@"; then
        echo "scan check: could not make the broken copy $name"
        status=1
        return
    fi
    if run "$name" "$work/$name.v" > /dev/null; then
        echo "scan check: $name passed, but must fail"
        status=1
    elif grep -q -- "$expected" "$work/$name.log"; then
        grep -- "$expected" "$work/$name.log" | head -n 2
        echo "scan check: $name failed as it must"
    else
        tail -n 20 "$work/$name.log"
        echo "scan check: $name did not fail with '$expected'"
        status=1
    fi
}

expect_failure scan_enable_low "^scan: chain $open_chain length .* FAIL" --chain "$open_chain" --scan-enable-low
expect_failure chain_cut "^scan trace: chain $cut_chain NOT STITCHED" --chain "$cut_chain" --cut

if [ "$status" -eq 0 ]; then
    echo "scan check: PASS ($level, every run as expected)"
else
    echo "scan check: FAIL ($level)"
fi
exit "$status"
