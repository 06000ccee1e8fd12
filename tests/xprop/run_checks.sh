#!/usr/bin/env bash
# Four-state reset check runs

set -u
cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
level=${1:-valu_lane}
lane_netlist=${LANE_NETLIST:-build/valu_lane/8_final.v}
work=${NETLIST_SIM_WORK:-build/netlist_sim}/xprop/$level
status=0

# Pick the netlist and the flop whose reset is cut for the level
case $level in
    valu_lane)
        netlist=$lane_netlist
        others=()
        sources=()
        flop='valid[0]$'
        ;;
    valu)
        netlist=${VALU_SYNTH_NETLIST:-build/valu/1_synth.v}
        others=(--netlist "$lane_netlist")
        sources=(--source sim/fakeram7_64x256.sv --source sim/fakeram_256x128.sv)
        flop='u_export.valid_q$'
        ;;
    *)
        echo "xprop check: unknown level $level"
        exit 2
        ;;
esac
for input in "$netlist" "$lane_netlist"; do
    if [ ! -s "$input" ]; then
        echo "xprop check: no $input"
        echo "xprop check: FAIL ($level)"
        exit 1
    fi
done
rm -rf "$work"
mkdir -p "$work"

# Simulate one netlist; $1 run name, $2 netlist
run() {
    tests/xprop/run_xprop_sim.sh --work "$work/$1" --level "$level" \
        --netlist "$2" "${others[@]}" "${sources[@]}" 2>&1 | tee "$work/$1.log"
    return "${PIPESTATUS[0]}"
}

# Run the real netlist, which must pass
echo "xprop check: $level, $netlist"
if run real "$netlist"; then
    echo "xprop check: $level passed"
else
    echo "xprop check: $level FAILED"
    status=1
fi

# Run a copy whose valid flop never resets, which must fail on that flop
echo "xprop check: broken copy reset_cut"
if ! "$python" tests/xprop/cut_reset.py "$netlist" "$work/reset_cut.v" --flop "$flop"; then
    echo "xprop check: could not make the broken copy"
    status=1
elif run reset_cut "$work/reset_cut.v" > /dev/null; then
    echo "xprop check: reset_cut passed, but must fail"
    status=1
elif grep -q -F "unknown flop" "$work/reset_cut.log" && grep "unknown flop" "$work/reset_cut.log" | grep -q -F "${flop%$}"; then
    grep -F "${flop%$}" "$work/reset_cut.log" | head -n 2
    echo "xprop check: reset_cut failed as it must"
else
    tail -n 20 "$work/reset_cut.log"
    echo "xprop check: reset_cut did not fail on $flop"
    status=1
fi

if [ "$status" -eq 0 ]; then
    echo "xprop check: PASS ($level, every run as expected)"
else
    echo "xprop check: FAIL ($level)"
fi
exit "$status"
