#!/usr/bin/env bash
# Target checks on the built layouts

set -u
cd "$(dirname "$0")/../.."
source tests/targets/checks.sh
failed=()

case ${1:-layout} in
    layout)
        echo "targets: frozen outline of the tile floorplan"
        outline_check "$logs/outline_lane.log" "$LANE_FLOORPLAN" || failed+=(outline_lane)
        echo "targets: frozen outline of the latest top"
        outline_check "$logs/outline_valu.log" "$VALU_LATEST" || failed+=(outline_valu)
        echo "targets: tile starting utilization"
        utilization_check "$logs/utilization.log" "$LANE_FLOORPLAN" "$LANE_REPORT" || failed+=(utilization)
        echo "targets: channels between tiles"
        channels_check "$logs/channels.log" "$VALU_PLACED" || failed+=(channels)
        echo "targets: SLVT share of each level"
        slvt_check "$logs/slvt.log" "valu_lane=$LANE_FINAL_DEF" "valu=$VALU_LATEST_DEF" || failed+=(slvt)
        echo "targets: free M7 tracks"
        m7_check "$logs/m7.log" "$VALU_LATEST" || failed+=(m7)
        echo "targets: facing tile pins"
        pins_check "$logs/pins.log" "$VALU_PLACED" || failed+=(pins)
        ;;
    flat)
        rm -f "$work"/flat_valu/insertion_delay_*.rpt
        for corner in slow fast; do
            for mode in func shift; do
                echo "targets: flat timing in $mode at $corner"
                flat_valu timing "$mode" "$corner" "$logs/flat_timing_${mode}_$corner.log" || failed+=("flat_timing_${mode}_$corner")
            done
            echo "targets: clock arrival at $corner"
            flat_valu clock func "$corner" "$logs/clock_$corner.log" || failed+=("clock_$corner")
        done
        echo "targets: insertion delay"
        insertion_report "$work/flat_valu" "$work/insertion_delay.rpt" || failed+=(insertion_delay)
        ;;
    *)
        echo "targets: unknown set $1"
        exit 2
        ;;
esac

if [ ${#failed[@]} -gt 0 ]; then
    echo "targets: FAIL (${failed[*]})"
    exit 1
fi
echo "targets: PASS"
