#!/usr/bin/env bash
# Target check runs

set -u
cd "$(dirname "$0")/../.."
source tests/targets/checks.sh
logs=$work/check_logs
broken=$work/broken
status=0
rm -rf "$broken" "$logs"
mkdir -p "$broken" "$logs"

# Run a check on a real layout and show its verdict, which the design decides
report_real() {
    local name=$1
    shift
    echo "targets check: $name"
    if "$@"; then
        echo "targets check: $name passes"
    else
        echo "targets check: $name fails on the real layout, figures above"
    fi
}

# Run a check that must pass: the frozen outline, or a level timed alone against the flow's own figures
expect_pass() {
    local name=$1
    shift
    echo "targets check: $name"
    if "$@"; then
        echo "targets check: $name passed as it must"
    else
        echo "targets check: $name FAILED, but must pass"
        status=1
    fi
}

# Run a check on a broken or missing input, which must fail with the expected line
expect_failure() {
    local name=$1 expected=$2 output result
    shift 2
    echo "targets check: $name"
    output=$("$@")
    result=$?
    echo "$output"
    if [ "$result" -eq 0 ]; then
        echo "targets check: $name passed, but must fail"
        status=1
    elif echo "$output" | grep -E "FAILED|: no " | grep -q -- "$expected"; then
        echo "targets check: $name failed as it must"
    else
        echo "targets check: $name did not fail on '$expected'"
        status=1
    fi
}

# Make a broken copy of a layout; $1 source, $2 copy, $3 change
break_layout() {
    env TARGET_DB="$1" BREAK_OUT="$2" BREAK_CHANGE="$3" $PNR_CMD tests/targets/break_layout.tcl > "$2.log" 2>&1 \
        || { tail -n 15 "$2.log"; echo "targets check: no broken copy $2"; exit 1; }
    grep "^break: " "$2.log"
}

# Check the real layouts
expect_pass "outline of the tile floorplan" outline_check "$logs/outline_lane.log" "$LANE_FLOORPLAN"
expect_pass "outline of the latest top" outline_check "$logs/outline_valu.log" "$VALU_LATEST"
report_real "utilization of the tile" utilization_check "$logs/utilization.log" "$LANE_FLOORPLAN" "$LANE_REPORT"
report_real "channels of the placed top" channels_check "$logs/channels.log" "$VALU_PLACED"
report_real "SLVT share of both levels" slvt_check "$logs/slvt.log" "valu_lane=$LANE_FINAL_DEF" "valu=$VALU_LATEST_DEF"
report_real "free M7 tracks of the latest top" m7_check "$logs/m7.log" "$VALU_LATEST"
report_real "facing pins of the placed top" pins_check "$logs/pins.log" "$VALU_PLACED"

# Time the routed tile alone in both modes, whose insertion delay must match the flow's own report
lane_insertion=$(awk '$1 == "corner" && $2 == "slow" { print $6 }' "$LANE_CLOCK_REPORT" 2>/dev/null)
for corner in slow fast; do
    for mode in func shift; do
        expect_pass "flat timing of the tile alone in $mode at $corner" \
            flat_lane timing "$mode" "$corner" "$logs/flat_timing_lane_${mode}_$corner.log"
    done
    expect_pass "clock arrival of the tile alone at $corner" flat_lane clock func "$corner" "$logs/clock_lane_$corner.log" \
        FLAT_INSERTION_PS="${lane_insertion:-missing}"
done
expect_pass "insertion delay report of the tile alone" insertion_report "$work/flat_valu_lane" "$logs/insertion_delay_lane.rpt"

# Time the routed top across both levels
rm -f "$work"/flat_valu/insertion_delay_*.rpt
for corner in slow fast; do
    for mode in func shift; do
        report_real "flat timing of the top in $mode at $corner" flat_valu timing "$mode" "$corner" "$logs/flat_timing_${mode}_$corner.log"
    done
    report_real "clock arrival of the top at $corner" flat_valu clock func "$corner" "$logs/clock_$corner.log"
done
report_real "insertion delay report of the top" insertion_report "$work/flat_valu" "$logs/insertion_delay.rpt"

# Grow the tile by two rows and the top by one 0.432 um width step, heighten the tile abstract, and leave a layout out
break_layout "$LANE_FLOORPLAN" "$broken/lane_die.odb" "die 0 540"
expect_failure "outline of the tile two rows higher" "die is the frozen 66.528 x 51.84 um" \
    outline_check "$logs/outline_lane_die.log" "$broken/lane_die.odb"
break_layout "$VALU_LATEST" "$broken/valu_die.odb" "die 432 0"
expect_failure "outline of the top 0.432 um wider" "die is the frozen 367.632 x 231.12 um" \
    outline_check "$logs/outline_valu_die.log" "$broken/valu_die.odb"
break_layout "$VALU_LATEST" "$broken/tile_abstract.odb" "tile_abstract 0 270"
expect_failure "outline of the top with a taller tile abstract" "tile abstract is the frozen 66.528 x 51.84 um" \
    outline_check "$logs/outline_tile_abstract.log" "$broken/tile_abstract.odb"
expect_failure "outline without a layout" "no layout" outline_check "$logs/outline_missing.log" "$broken/none.odb"

# Break the utilization report and leave it out
awk '$1 == "synth_area_um2" || $1 == "starting_utilization_pct" { $2 = sprintf("%.3f", $2 * 0.88) } { print }' \
    "$LANE_REPORT" > "$broken/2_floorplan_small.rpt"
expect_failure "utilization with a tenth of the cells gone" "starting utilization within" \
    utilization_check "$logs/utilization_small.log" "$LANE_FLOORPLAN" "$broken/2_floorplan_small.rpt"
expect_failure "utilization without its report" "no floorplan report" \
    utilization_check "$logs/utilization_missing.log" "$LANE_FLOORPLAN" "$broken/none.rpt"

# Widen a channel and shift the lower row
break_layout "$VALU_PLACED" "$broken/channel_wide.odb" "move u_lane2 2160 0"
expect_failure "channels with u_lane2 moved east" "channel u_lane1 to u_lane2" \
    channels_check "$logs/channel_wide.log" "$broken/channel_wide.odb"
break_layout "$VALU_PLACED" "$broken/row_shifted.odb" "move_row u_lane4 u_lane5 u_lane6 u_lane7 432 0"
expect_failure "channels with the lower row shifted" "in the column of u_lane0" \
    channels_check "$logs/row_shifted.log" "$broken/row_shifted.odb"

# Turn the tile's RVT cells into SLVT, and leave a level out
sed -e '/^COMPONENTS/,/^END COMPONENTS/ s/_ASAP7_75t_R /_ASAP7_75t_SL /' "$LANE_FINAL_DEF" > "$broken/lane_slvt.def"
expect_failure "SLVT share with the tile's RVT cells swapped" "SLVT share" \
    slvt_check "$logs/slvt_swapped.log" "valu_lane=$broken/lane_slvt.def"
expect_failure "SLVT share without the top's layout" "no readable DEF" \
    slvt_check "$logs/slvt_missing.log" "valu=$broken/none.def"

# Put a signal wire and a strap on free M7 tracks
break_layout "$VALU_LATEST" "$broken/m7_wire.odb" "m7_wire"
expect_failure "M7 with a signal wire on a free track" "no signal wire or via on a free track" \
    m7_check "$logs/m7_wire.log" "$broken/m7_wire.odb"
break_layout "$VALU_LATEST" "$broken/m7_strap.odb" "m7_strap"
expect_failure "M7 with a strap on a free track" "no supply strap, via or pin on a free track" \
    m7_check "$logs/m7_strap.log" "$broken/m7_strap.odb"

# Move a tile one track up, and another half a track
break_layout "$VALU_PLACED" "$broken/tile_track_up.odb" "move u_lane5 0 48"
expect_failure "facing pins with u_lane5 one track up" "every facing pin pair of u_lane4 and u_lane5" \
    pins_check "$logs/tile_track_up.log" "$broken/tile_track_up.odb"
break_layout "$VALU_PLACED" "$broken/tile_off_track.odb" "move u_lane6 0 24"
expect_failure "facing pins with u_lane6 half a track up" "every tile pin on a top track" \
    pins_check "$logs/tile_off_track.log" "$broken/tile_off_track.odb"

# Load the tile's heaviest clock leaf net, limit the clock slew, leave out the parasitics, and leave out that net's alone
# The net is found by its load, because a leaf of a gated branch can be too light to upset anything.
python3 tests/targets/break_spef.py "$LANE_SPEF" "$broken/lane_clock_heavy.spef" --heaviest clknet_leaf_ --factor 20 || exit 1
printf 'source %s\nset_max_transition -clock_path 20 [get_clocks core_clk]\n' "$LANE_SDC" > "$broken/lane_slew_limit.sdc"
expect_failure "flat timing of the tile with a heavy clock net" "met in func at slow" \
    flat_lane timing func slow "$logs/flat_timing_heavy.log" FLAT_REPORTS="$broken/reports" FLAT_SPEF="$broken/lane_clock_heavy.spef"
expect_failure "flat timing of the tile without parasitics" "no parasitics" \
    flat_lane timing func slow "$logs/flat_timing_missing.log" FLAT_REPORTS="$broken/reports" FLAT_SPEF="$broken/none.spef"
python3 tests/targets/break_spef.py "$LANE_SPEF" "$broken/lane_net_left_out.spef" --heaviest clknet_leaf_ --drop || exit 1
expect_failure "flat timing of the tile with a clock leaf net left out of its parasitics" "every net with a load has parasitics" \
    flat_lane timing func slow "$logs/flat_timing_net_left_out.log" FLAT_REPORTS="$broken/reports" FLAT_SPEF="$broken/lane_net_left_out.spef"
expect_failure "clock arrival of the tile with a heavy clock net" "skew" \
    flat_lane clock func slow "$logs/clock_heavy.log" FLAT_REPORTS="$broken/reports" FLAT_SPEF="$broken/lane_clock_heavy.spef" FLAT_INSERTION_PS="${lane_insertion:-missing}"
expect_failure "clock arrival of the tile under a 20 ps clock slew limit" "clock-tree slew at most" \
    flat_lane clock func slow "$logs/clock_slew_limit.log" FLAT_REPORTS="$broken/reports" FLAT_SDC="$broken/lane_slew_limit.sdc" FLAT_INSERTION_PS="${lane_insertion:-missing}"

# Shift the tile with the heavy clock net, without its constraints, and with the crossings hidden by an exception
expect_failure "shift timing of the tile with a heavy clock net" "hold met in shift at fast" \
    flat_lane timing shift fast "$logs/shift_heavy.log" FLAT_REPORTS="$broken/reports" FLAT_SPEF="$broken/lane_clock_heavy.spef"
expect_failure "shift timing of the tile without its constraints" "no constraints of the shift mode" \
    flat_lane timing shift slow "$logs/shift_missing.log" FLAT_REPORTS="$broken/reports" FLAT_SDC="$broken/none.sdc"
printf 'source %s\nset_false_path -through [get_pins scan_lockup_*/Q]\n' "$LANE_SHIFT_SDC" > "$broken/lane_shift_hidden.sdc"
expect_failure "shift timing of the tile with its lockup latches false" "every lockup latch timed" \
    flat_lane timing shift slow "$logs/shift_hidden.log" FLAT_REPORTS="$broken/reports" FLAT_SDC="$broken/lane_shift_hidden.sdc"

# Swap one lockup latch for one that is open while the clock is high
sed 's/DLLx\([0-9]\)\(_ASAP7_75t_[A-Z]*\) scan_lockup_1 /DHLx\1\2 scan_lockup_1 /' "$LANE_NETLIST" > "$broken/lane_lockup_high.v"
grep -q "DHLx[0-9]_ASAP7_75t_[A-Z]* scan_lockup_1 " "$broken/lane_lockup_high.v" || { echo "targets check: no lockup latch scan_lockup_1 in $LANE_NETLIST"; exit 1; }
expect_failure "shift timing of the tile with a lockup latch open at the high phase" "launched at the falling edge" \
    flat_lane timing shift slow "$logs/shift_lockup_high.log" FLAT_REPORTS="$broken/reports" FLAT_NETLISTS="$broken/lane_lockup_high.v"

# Read the tile with port budgets that take no reference from its registers
cp "$LANE_SDC" "$broken/lane_no_reference.sdc"
sed 's/\[at_mean_arrival core_clk\]/[list -clock core_clk]/' "$(dirname "$LANE_SDC")/valu_lane_ports.sdc" > "$broken/valu_lane_ports.sdc"
grep -q "at_mean_arrival" "$broken/valu_lane_ports.sdc" && { echo "targets check: at_mean_arrival left in $broken/valu_lane_ports.sdc"; exit 1; }
expect_failure "flat timing of the tile without a port reference" "port reference of core_clk" \
    flat_lane timing func slow "$logs/flat_timing_no_reference.log" FLAT_REPORTS="$broken/reports" FLAT_SDC="$broken/lane_no_reference.sdc"

# Load the tile's clock root, ask for a clock that it lacks, and drop a corner from the insertion report
python3 tests/targets/break_spef.py "$LANE_SPEF" "$broken/lane_root_heavy.spef" --net clknet_0_core_clk --factor 8 || exit 1
expect_failure "insertion delay of the tile with a heavy clock root" "insertion delay" \
    flat_lane clock func slow "$logs/clock_root_heavy.log" FLAT_REPORTS="$broken/reports" FLAT_SPEF="$broken/lane_root_heavy.spef" FLAT_INSERTION_PS="${lane_insertion:-missing}"
expect_failure "clock arrival of the tile against the top's clocks" "no clock fab_clk" \
    flat_lane clock func slow "$logs/clock_fabric.log" FLAT_REPORTS="$broken/reports" FLAT_CLOCKS="core_clk fab_clk" FLAT_INSERTION_PS="${lane_insertion:-missing}"
mkdir -p "$broken/insertion_slow_only"
cp "$work/flat_valu_lane/insertion_delay_slow.rpt" "$broken/insertion_slow_only/" 2>/dev/null
expect_failure "insertion delay report without the fast corner" "no figures at fast" \
    insertion_report "$broken/insertion_slow_only" "$logs/insertion_delay_slow_only.rpt"

# Count the tile registers in the top's port reference, shift the routed top with the tiles' heavy clock net, and swap two tiles in the upper chains
# Without a routed top, as in CI, these runs are left out and say so. The tile runs above cover the same code.
if [ -s "$VALU_NETLIST" ] && [ -s "$VALU_SPEF" ]; then
    expect_failure "flat timing of the top with the tile registers in the port reference" "port reference of core_clk at a register of valu" \
        flat_valu timing func slow "$logs/flat_timing_reference_all.log" FLAT_REPORTS="$broken/reports" FLAT_REFERENCE=all
    expect_failure "clock arrival of the top with the tile registers in the port reference" "registers of valu alone" \
        flat_valu clock func slow "$logs/clock_reference_all.log" FLAT_REPORTS="$broken/reports" FLAT_REFERENCE=all
    expect_failure "shift timing of the top with a heavy clock net in every tile" "hold met in shift at fast" \
        flat_valu timing shift fast "$logs/shift_top_heavy.log" FLAT_REPORTS="$broken/reports" FLAT_BLOCK_SPEF="$broken/lane_clock_heavy.spef"
    python3 tests/targets/break_chain.py "$VALU_NETLIST" "$broken/valu_chain_swapped.v" u_lane2 u_lane3 || exit 1
    expect_failure "shift timing of the top with u_lane2 and u_lane3 swapped in the chains" "every lockup latch timed" \
        flat_valu timing shift slow "$logs/shift_top_swapped.log" FLAT_REPORTS="$broken/reports" \
        FLAT_NETLISTS="$broken/valu_chain_swapped.v $LANE_NETLIST"
else
    echo "targets check: no routed top ($VALU_NETLIST), so its broken runs are not run"
fi

if [ "$status" -eq 0 ]; then
    echo "targets check: all runs as expected"
else
    echo "targets check: FAILED"
fi
exit "$status"
