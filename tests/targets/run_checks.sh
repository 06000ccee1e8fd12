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

# Run a check that must pass, on a level timed alone against the flow's own figures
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

# Make a broken copy of a top layout; $1 source, $2 copy, $3 change
break_layout() {
    env TARGET_DB="$1" BREAK_OUT="$2" BREAK_CHANGE="$3" $PNR_CMD tests/targets/break_layout.tcl > "$2.log" 2>&1 \
        || { tail -n 15 "$2.log"; echo "targets check: no broken copy $2"; exit 1; }
    grep "^break: " "$2.log"
}

# Check the real layouts
report_real "utilization of the tile" utilization_check "$logs/utilization.log" "$LANE_FLOORPLAN" "$LANE_REPORT"
report_real "channels of the placed top" channels_check "$logs/channels.log" "$VALU_PLACED"
report_real "SLVT share of both levels" slvt_check "$logs/slvt.log" "valu_lane=$LANE_FINAL_DEF" "valu=$VALU_LATEST_DEF"
report_real "free M7 tracks of the latest top" m7_check "$logs/m7.log" "$VALU_LATEST"
report_real "facing pins of the placed top" pins_check "$logs/pins.log" "$VALU_PLACED"

# Time the routed tile alone, whose insertion delay must match the flow's own report
lane_insertion=$(awk '$1 == "corner" && $2 == "slow" { print $6 }' "$LANE_CLOCK_REPORT" 2>/dev/null)
for corner in slow fast; do
    expect_pass "flat timing of the tile alone at $corner" flat_lane timing "$corner" "$logs/flat_timing_lane_$corner.log"
    expect_pass "clock arrival of the tile alone at $corner" flat_lane clock "$corner" "$logs/clock_lane_$corner.log" \
        FLAT_INSERTION_PS="${lane_insertion:-missing}"
done

# Time the routed top across both levels
for corner in slow fast; do
    report_real "flat timing of the top at $corner" flat_valu timing "$corner" "$logs/flat_timing_$corner.log"
    report_real "clock arrival of the top at $corner" flat_valu clock "$corner" "$logs/clock_$corner.log"
done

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

# Load one clock net of the tile heavily, limit the clock slew, and leave out the parasitics
python3 tests/targets/break_spef.py "$LANE_SPEF" "$broken/lane_clock_heavy.spef" --net clknet_leaf_3_core_clk --factor 20 || exit 1
printf 'source %s\nset_max_transition -clock_path 20 [get_clocks core_clk]\n' "$LANE_SDC" > "$broken/lane_slew_limit.sdc"
expect_failure "flat timing of the tile with a heavy clock net" "met at slow" \
    flat_lane timing slow "$logs/flat_timing_heavy.log" FLAT_SPEF="$broken/lane_clock_heavy.spef"
expect_failure "flat timing of the tile without parasitics" "no parasitics" \
    flat_lane timing slow "$logs/flat_timing_missing.log" FLAT_SPEF="$broken/none.spef"
expect_failure "clock arrival of the tile with a heavy clock net" "skew" \
    flat_lane clock slow "$logs/clock_heavy.log" FLAT_SPEF="$broken/lane_clock_heavy.spef" FLAT_INSERTION_PS="${lane_insertion:-missing}"
expect_failure "clock arrival of the tile under a 20 ps clock slew limit" "clock-tree slew at most" \
    flat_lane clock slow "$logs/clock_slew_limit.log" FLAT_SDC="$broken/lane_slew_limit.sdc" FLAT_INSERTION_PS="${lane_insertion:-missing}"

if [ "$status" -eq 0 ]; then
    echo "targets check: all runs as expected"
else
    echo "targets check: FAILED"
fi
exit "$status"
