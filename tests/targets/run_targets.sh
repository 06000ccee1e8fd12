#!/usr/bin/env bash
# Target checks on the built layouts

set -u
cd "$(dirname "$0")/../.."
source tests/targets/checks.sh
failed=()

case ${1:-layout} in
    layout)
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
        for corner in slow fast; do
            echo "targets: flat timing at $corner"
            flat_valu timing "$corner" "$logs/flat_timing_$corner.log" || failed+=("flat_timing_$corner")
            echo "targets: clock arrival at $corner"
            flat_valu clock "$corner" "$logs/clock_$corner.log" || failed+=("clock_$corner")
        done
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
