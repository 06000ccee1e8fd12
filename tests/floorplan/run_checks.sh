#!/usr/bin/env bash
# Floorplan and scan check runs

set -u
cd "$(dirname "$0")/../.."
: "${PNR_CMD:?set PNR_CMD to the layout command, as make does}"
results=${RESULTS_DIR:-build/valu_lane}
placed=$results/4_place.def
report=$results/reports/2_floorplan.rpt
work=$results/floorplan_check
status=0

rm -rf "$work"
mkdir -p "$work"
for input in "$placed" "$report"; do
    if [ ! -s "$input" ]; then
        echo "floorplan check: no $input, so nothing can be checked"
        exit 1
    fi
done

# Run the check on one layout; $1 name, $2 DEF, then the settings
check() {
    local name=$1 def=$2
    shift 2
    env "$@" CHECK_DEF="$def" CHECK_FLOORPLAN_REPORT="$report" \
        $PNR_CMD tests/floorplan/check_floorplan.tcl > "$work/$name.log" 2>&1
}

# Check the placed tile, which must pass
echo "floorplan check: placed tile"
if check placed "$placed" && grep -q "^check: all passed" "$work/placed.log"; then
    grep "^check:" "$work/placed.log"
    echo "floorplan check: placed tile passed"
else
    grep "^check:" "$work/placed.log" || tail -n 20 "$work/placed.log"
    echo "floorplan check: placed tile FAILED"
    status=1
fi

# Check a broken copy, which must fail on the named item; $1 name, $2 expected failure, $3 DEF, then settings
expect_failure() {
    local name=$1 expected=$2 def=$3
    shift 3
    echo "floorplan check: $name"
    if check "$name" "$def" "$@"; then
        echo "floorplan check: $name passed, but must fail"
        status=1
    elif grep "^check: .*FAILED" "$work/$name.log" | grep -q -- "$expected"; then
        grep "^check: .*FAILED" "$work/$name.log" | head -n 3
        echo "floorplan check: $name failed as it must"
    else
        tail -n 20 "$work/$name.log"
        echo "floorplan check: $name did not fail on '$expected'"
        status=1
    fi
}

# Make the broken copies
python3 tests/floorplan/break_def.py "$placed" "$work/pin_moved.def" --move-pin bc_out_valid --step 48 || exit 1
python3 tests/floorplan/break_def.py "$placed" "$work/chain_open.def" --open-scan-input || exit 1
python3 tests/floorplan/break_def.py "$placed" "$work/m6_wire.def" --add-wire M6 || exit 1

expect_failure pin_moved "bc_out_valid at the offset of bc_in_valid" "$work/pin_moved.def"
expect_failure chain_open "no scan flop with a tied or open scan input" "$work/chain_open.def"
expect_failure m6_wire "no wire, strap or via above M5" "$work/m6_wire.def"
expect_failure routing_layer "MAX_ROUTING_LAYER is M5" "$placed" MAX_ROUTING_LAYER=M6
expect_failure tile_height "TILE_HEIGHT is 51.84 um" "$placed" TILE_HEIGHT=54.0

if [ "$status" -eq 0 ]; then
    echo "floorplan check: all runs as expected"
else
    echo "floorplan check: FAILED"
fi
exit "$status"
