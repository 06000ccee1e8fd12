#!/usr/bin/env bash
# Hand-off view checks

set -u
cd "$(dirname "$0")/../.."
: "${PNR_CMD:?set PNR_CMD to the layout command, as make does}"
: "${HANDOFF_DIR:?set HANDOFF_DIR to the hand-off set}"
work=${HANDOFF_WORK:?set HANDOFF_WORK}/checks
status=0

# Run one check and show its own lines; $1 prefix of its lines, $2 log, then the command
# The tool's lines stay in the log. A run without a verdict, or whose status disagrees with it, fails,
# and so does one that takes over ten minutes.
run_check() {
    local prefix=$1 log=$2 result
    shift 2
    mkdir -p "$(dirname "$log")"
    timeout 600 "$@" > "$log" 2>&1
    result=$?
    grep "^$prefix: " "$log"
    if grep -q "^$prefix: PASS$" "$log" && [ "$result" -eq 0 ]; then
        return 0
    fi
    if ! grep -q "^$prefix: FAIL$" "$log"; then
        tail -n 15 "$log"
        echo "$prefix: no verdict (exit status $result), log in $log"
        echo "$prefix: FAIL"
    fi
    return 1
}

# Run a check on a real view, which must pass
expect_pass() {
    local name=$1
    shift
    echo "handoff check: $name"
    if "$@"; then
        echo "handoff check: $name passed"
    else
        echo "handoff check: $name FAILED"
        status=1
    fi
}

# Run a check on a broken view, which must fail on every expected item; $1 name, $2 items separated by '|'
expect_failure() {
    local name=$1 expected=$2 output item missed=0
    shift 2
    echo "handoff check: $name"
    output=$("$@")
    local result=$?
    echo "$output"
    if [ "$result" -eq 0 ]; then
        echo "handoff check: $name passed, but must fail"
        status=1
        return
    fi
    IFS='|' read -r -a items <<< "$expected"
    for item in "${items[@]}"; do
        if ! echo "$output" | grep "FAILED" | grep -q -- "$item"; then
            echo "handoff check: $name did not fail on '$item'"
            missed=1
        fi
    done
    if [ "$missed" -eq 0 ]; then
        echo "handoff check: $name failed as it must"
    else
        status=1
    fi
}

# Libraries of one corner; $1 SS or FF
cell_libs() {
    if [ "$1" = FF ]; then echo "$LIBS_FAST"; else echo "$LIBS_SLOW"; fi
}
flat_corner() {
    if [ "$1" = FF ]; then echo fast; else echo slow; fi
}

# Abstract in a parent; $1 log, $2 abstract
lef_check() {
    run_check lef "$1" env NUM_CORES="$NUM_CORES" LEF_WORK="$work/lef" BLOCK_LEF="$2" TECH_LEF="$TECH_LEF" SC_LEF="$SC_LEF" \
        MAKE_TRACKS="$MAKE_TRACKS" PLACE_SITE="$PLACE_SITE" ROUTE_ROUNDS=4 $PNR_CMD tests/handoff/lef_parent.tcl
}

# Boundary arcs of the flat top at one corner; $1 log, $2 corner, $3 table
flat_arcs() {
    run_check liberty "$1" env NUM_CORES="$NUM_CORES" ARC_SIDE=flat ARC_TABLE="$3" FLAT_TOP=valu FLAT_MODE=func FLAT_CLOCKS="core_clk fab_clk" \
        FLAT_CORNER="$(flat_corner "$2")" FLAT_REPORTS="$work/liberty" FLAT_LIBS="$(cell_libs "$2") $SRAM_LIBS" \
        FLAT_NETLISTS="$HANDOFF_DIR/valu.v $HANDOFF_DIR/valu_lane.v" FLAT_SPEF="$HANDOFF_DIR/valu_$2.spef" \
        FLAT_BLOCK=valu_lane FLAT_BLOCK_COUNT=8 FLAT_BLOCK_SPEF="$HANDOFF_DIR/valu_lane.spef" FLAT_SDC="$VALU_SDC" \
        $PNR_CMD tests/handoff/liberty_arcs.tcl
}

# Model arcs at one corner against the flat ones; $1 log, $2 corner, $3 model, $4 flat table
model_arcs() {
    run_check liberty "$1" env NUM_CORES="$NUM_CORES" ARC_SIDE=model ARC_TABLE="${1%.log}.txt" ARC_REFERENCE="$4" \
        ARC_TOLERANCE_PS="$ARC_TOLERANCE_PS" ARC_WORK="$work/liberty" FLAT_CORNER="$(flat_corner "$2")" \
        FLAT_LIBS="$(cell_libs "$2")" MODEL_LIB="$3" MODEL_SDC="$HANDOFF_DIR/valu_func_$2.sdc" \
        MODEL_NETLIST="$HANDOFF_DIR/valu.v" $PNR_CMD tests/handoff/liberty_arcs.tcl
}

# Constraints on a parent; $1 log, $2 corner, $3 constraints
sdc_check() {
    run_check sdc "$1" env NUM_CORES="$NUM_CORES" HANDOFF_SDC="$3" CELL_LIBS="$(cell_libs "$2")" \
        MODEL_LIB="$HANDOFF_DIR/valu_$2.lib" MODEL_NETLIST="$HANDOFF_DIR/valu.v" SDC_WORK="$work/sdc" \
        $PNR_CMD tests/handoff/sdc_parent.tcl
}

check=${1:?name a check: lef, liberty or sdc}
start=$(date +%s)
rm -rf "$work/$check" "$work/broken_$check"
mkdir -p "$work/$check" "$work/broken_$check" "$work/lef" "$work/liberty" "$work/sdc"
logs=$work/$check
broken=$work/broken_$check

case $check in
    lef)
        expect_pass "abstract in a parent" lef_check "$logs/lef.log" "$HANDOFF_DIR/valu.lef"

        # Close a free track, move a pin off its track and a supply pin to M8
        python3 tests/handoff/break_view.py lef "$HANDOFF_DIR/valu.lef" "$broken/valu.lef" --track 116 --pin op_valid --supply VDD || exit 1
        expect_failure "abstract with a closed track, a pin off track and VDD on M8" \
            "every free M7 track open|every signal pin on a parent track|every supply pin on M9|every net on its own free M7 track" \
            lef_check "$logs/lef_broken.log" "$broken/valu.lef"
        ;;
    liberty)
        for corner in SS FF; do
            expect_pass "flat arcs at $corner" flat_arcs "$logs/flat_$corner.log" "$corner" "$logs/flat_$corner.txt"
            expect_pass "model at $corner against flat timing" model_arcs "$logs/model_$corner.log" "$corner" \
                "$HANDOFF_DIR/valu_$corner.lib" "$logs/flat_$corner.txt"
        done

        # Delay one output of the slow model
        python3 tests/handoff/break_view.py liberty "$HANDOFF_DIR/valu_SS.lib" "$broken/valu_SS.lib" --pin ex_valid --delay 30 || exit 1
        expect_failure "slow model with ex_valid 30 ps late" "every arc within" \
            model_arcs "$logs/model_SS_broken.log" SS "$broken/valu_SS.lib" "$logs/flat_SS.txt"
        ;;
    sdc)
        for corner in SS FF; do
            for mode in func shift; do
                expect_pass "constraints of $mode at $corner on a parent" sdc_check "$logs/sdc_${mode}_$corner.log" "$corner" \
                    "$HANDOFF_DIR/valu_${mode}_$corner.sdc"
            done
        done

        # Refer a port to a register inside the block, and derate the SRAMs
        python3 tests/handoff/break_view.py sdc "$HANDOFF_DIR/valu_func_SS.sdc" "$broken/valu_func_SS.sdc" --pin op_valid || exit 1
        expect_failure "functional constraints naming the block's own objects" "loads with no missing object|carries no derate" \
            sdc_check "$logs/sdc_broken.log" SS "$broken/valu_func_SS.sdc"
        ;;
    *)
        echo "handoff check: unknown check $check, one of lef, liberty, sdc"
        exit 2
        ;;
esac

if [ "$status" -eq 0 ]; then
    echo "handoff check $check: all runs as expected in $(( $(date +%s) - start )) s"
else
    echo "handoff check $check: FAILED after $(( $(date +%s) - start )) s"
fi
exit "$status"
