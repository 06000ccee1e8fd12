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

# Constraints of one mode, and the ports that must have arcs in it; $1 func or shift
mode_sdc() {
    if [ "$1" = shift ]; then echo "$VALU_SHIFT_SDC"; else echo "$VALU_SDC"; fi
}
mode_ports() {
    if [ "$1" = shift ]; then echo "scan_in* scan_out* scan_en"; fi
}

# Boundary arcs of the flat top in one mode at one corner; $1 log, $2 corner, $3 mode, $4 table
flat_arcs() {
    run_check liberty "$1" env NUM_CORES="$NUM_CORES" ARC_SIDE=flat ARC_TABLE="$4" ARC_PORTS="$(mode_ports "$3")" \
        FLAT_TOP=valu FLAT_MODE="$3" FLAT_CLOCKS="core_clk fab_clk" \
        FLAT_CORNER="$(flat_corner "$2")" FLAT_REPORTS="$work/liberty" FLAT_LIBS="$(cell_libs "$2") $SRAM_LIBS" \
        FLAT_NETLISTS="$HANDOFF_DIR/valu.v $HANDOFF_DIR/valu_lane.v" FLAT_SPEF="$HANDOFF_DIR/valu_$2.spef" \
        FLAT_BLOCK=valu_lane FLAT_BLOCK_COUNT=8 FLAT_BLOCK_SPEF="$HANDOFF_DIR/valu_lane.spef" FLAT_SDC="$(mode_sdc "$3")" \
        $PNR_CMD tests/handoff/liberty_arcs.tcl
}

# Model arcs in one mode at one corner against the flat ones; $1 log, $2 corner, $3 mode, $4 model, $5 flat table
model_arcs() {
    run_check liberty "$1" env NUM_CORES="$NUM_CORES" ARC_SIDE=model ARC_TABLE="${1%.log}.txt" ARC_REFERENCE="$5" \
        ARC_PORTS="$(mode_ports "$3")" ARC_TOLERANCE_PS="$ARC_TOLERANCE_PS" ARC_WORK="$work/liberty" FLAT_CORNER="$(flat_corner "$2")" \
        FLAT_LIBS="$(cell_libs "$2")" MODEL_LIB="$4" MODEL_SDC="$HANDOFF_DIR/valu_$3_$2.sdc" \
        MODEL_NETLIST="$HANDOFF_DIR/valu.v" $PNR_CMD tests/handoff/liberty_arcs.tcl
}

# Constraints on a parent, with the model of their mode; $1 log, $2 corner, $3 mode, $4 constraints
sdc_check() {
    run_check sdc "$1" env NUM_CORES="$NUM_CORES" HANDOFF_SDC="$4" CELL_LIBS="$(cell_libs "$2")" \
        MODEL_LIB="$HANDOFF_DIR/valu_$3_$2.lib" MODEL_NETLIST="$HANDOFF_DIR/valu.v" SDC_WORK="$work/sdc" \
        $PNR_CMD tests/handoff/sdc_parent.tcl
}

# Shapes of an abstract against its outline; $1 log, $2 abstract
outline_check() {
    run_check lef "$1" python3 tests/handoff/lef_outline.py "$2" --tech "$TECH_LEF"
}

# Layout read back against the abstracts and the floorplan; $1 log, $2 layout
gds_check() {
    run_check gds "$1" "${PYTHON_EXE:-python3}" tests/handoff/gds_readback.py "$2" --lef "$HANDOFF_DIR/valu.lef" \
        --tile-lef "$HANDOFF_DIR/valu_lane.lef" --placements "$FLOORPLAN_REPORT"
}

# Tile Liberty of one corner in the set; $1 SS or FF
lane_lib() {
    if [ -f "$HANDOFF_DIR/valu_lane_$1.lib" ]; then echo "$HANDOFF_DIR/valu_lane_$1.lib"; fi
}

# Netlist and parasitics of one level at one corner; $1 log, $2 valu or valu_lane, $3 corner, $4 netlist, $5 parasitics
netlist_check() {
    local lefs libs macros
    if [ "$2" = valu ]; then
        if [ -z "$(lane_lib "$3")" ]; then
            echo "netlist: no tile Liberty valu_lane_$3.lib in $HANDOFF_DIR"
            echo "netlist: FAIL"
            return 1
        fi
        lefs="$TECH_LEF $SC_LEF $SRAM_LEFS $HANDOFF_DIR/valu_lane.lef"
        libs="$(cell_libs "$3") $SRAM_LIBS $(lane_lib "$3")"
        macros="valu_lane 8 fakeram7_64x256 8 fakeram_256x128 1"
    else
        lefs="$TECH_LEF $SC_LEF"
        libs="$(cell_libs "$3")"
        macros=""
    fi
    run_check netlist "$1" env NUM_CORES="$NUM_CORES" NETLIST_WORK="$work/netlist" NETLIST_TOP="$2" NETLIST_CORNER="$3" \
        NETLIST="$4" NETLIST_SPEF="$5" NETLIST_ABSTRACT="$HANDOFF_DIR/$2.lef" NETLIST_LEFS="$lefs" NETLIST_LIBS="$libs" \
        NETLIST_MACROS="$macros" $PNR_CMD tests/handoff/netlist_readback.tcl
}

# Abstract against the one that it replaces; $1 log, $2 abstract, $3 earlier abstract
dropin_check() {
    run_check dropin "$1" python3 tests/handoff/lef_dropin.py "$2" --reference "$3"
}

check=${1:?name a check: lef, liberty, sdc, gds, netlist or dropin}
start=$(date +%s)
rm -rf "$work/$check" "$work/broken_$check"
mkdir -p "$work/$check" "$work/broken_$check" "$work/lef" "$work/liberty" "$work/sdc" "$work/netlist"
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

        for view in valu valu_lane; do
            expect_pass "shapes of $view.lef inside its outline" outline_check "$logs/outline_$view.log" "$HANDOFF_DIR/$view.lef"
        done

        # Move one pin rectangle past the north edge
        python3 tests/handoff/break_view.py outline "$HANDOFF_DIR/valu.lef" "$broken/valu_outline.lef" --pin op_valid || exit 1
        expect_failure "abstract with op_valid 23 nm past the north edge" "every shape of valu inside its SIZE box|PIN op_valid on M4" \
            outline_check "$logs/outline_broken.log" "$broken/valu_outline.lef"
        ;;
    liberty)
        for corner in SS FF; do
            for mode in func shift; do
                expect_pass "flat $mode arcs at $corner" flat_arcs "$logs/flat_${mode}_$corner.log" "$corner" "$mode" \
                    "$logs/flat_${mode}_$corner.txt"
                expect_pass "$mode model at $corner against flat timing" model_arcs "$logs/model_${mode}_$corner.log" "$corner" "$mode" \
                    "$HANDOFF_DIR/valu_${mode}_$corner.lib" "$logs/flat_${mode}_$corner.txt"
            done
        done

        # Delay one output of the slow functional model
        python3 tests/handoff/break_view.py liberty "$HANDOFF_DIR/valu_func_SS.lib" "$broken/valu_func_SS.lib" --pin ex_valid --delay 30 || exit 1
        expect_failure "slow func model with ex_valid 30 ps late" "every arc within" \
            model_arcs "$logs/model_func_SS_broken.log" SS func "$broken/valu_func_SS.lib" "$logs/flat_func_SS.txt"

        # Delay one scan output of the fast shift model, which would hide a hold miss at the parent's capture flop
        python3 tests/handoff/break_view.py liberty "$HANDOFF_DIR/valu_shift_FF.lib" "$broken/valu_shift_FF.lib" --pin "scan_out[3]" --delay 30 || exit 1
        expect_failure "fast shift model with scan_out[3] 30 ps late" "every arc within|output_min scan_out" \
            model_arcs "$logs/model_shift_FF_broken.log" FF shift "$broken/valu_shift_FF.lib" "$logs/flat_shift_FF.txt"

        # Read the functional model, which has no scan_en arcs, in the shift mode
        expect_failure "func model read in the shift mode" "scan_en arcs of both kinds|every arc in both the model and the flat top" \
            model_arcs "$logs/model_shift_SS_wrong.log" SS shift "$HANDOFF_DIR/valu_func_SS.lib" "$logs/flat_shift_SS.txt"
        ;;
    sdc)
        for corner in SS FF; do
            for mode in func shift; do
                expect_pass "constraints of $mode at $corner on a parent" sdc_check "$logs/sdc_${mode}_$corner.log" "$corner" "$mode" \
                    "$HANDOFF_DIR/valu_${mode}_$corner.sdc"
            done
        done

        # Refer a port to a register inside the block, and derate the SRAMs
        python3 tests/handoff/break_view.py sdc "$HANDOFF_DIR/valu_func_SS.sdc" "$broken/valu_func_SS.sdc" --pin op_valid || exit 1
        expect_failure "functional constraints naming the block's own objects" "loads with no missing object|carries no derate" \
            sdc_check "$logs/sdc_broken.log" SS func "$broken/valu_func_SS.sdc"
        ;;
    gds)
        expect_pass "layout of valu read back" gds_check "$logs/gds.log" "$HANDOFF_DIR/valu.gds"

        # Rename the top cell, then drop one tile
        "${PYTHON_EXE:-python3}" tests/handoff/break_view.py gds "$HANDOFF_DIR/valu.gds" "$broken/valu_renamed.gds" --rename valu_top || exit 1
        expect_failure "layout with the top cell renamed" "exactly one top cell, named valu" \
            gds_check "$logs/gds_renamed.log" "$broken/valu_renamed.gds"
        "${PYTHON_EXE:-python3}" tests/handoff/break_view.py gds "$HANDOFF_DIR/valu.gds" "$broken/valu_dropped.gds" --drop valu_lane || exit 1
        expect_failure "layout with one tile dropped" "valu_lane placed exactly 8 times|u_lane0" \
            gds_check "$logs/gds_dropped.log" "$broken/valu_dropped.gds"
        ;;
    netlist)
        for corner in SS FF; do
            expect_pass "valu.v with valu_$corner.spef" netlist_check "$logs/valu_$corner.log" valu "$corner" \
                "$HANDOFF_DIR/valu.v" "$HANDOFF_DIR/valu_$corner.spef"
            expect_pass "valu_lane.v with valu_lane.spef at $corner" netlist_check "$logs/valu_lane_$corner.log" valu_lane "$corner" \
                "$HANDOFF_DIR/valu_lane.v" "$HANDOFF_DIR/valu_lane.spef"
        done

        # Remove the parasitics of one net, then name a cell that no library holds
        python3 tests/handoff/break_view.py spef "$HANDOFF_DIR/valu_SS.spef" "$broken/valu_SS.spef" --net op_ready || exit 1
        expect_failure "parasitics without net op_ready" "every net with a driver and a load has parasitics|op_ready" \
            netlist_check "$logs/valu_SS_broken_spef.log" valu SS "$HANDOFF_DIR/valu.v" "$broken/valu_SS.spef"
        python3 tests/handoff/break_view.py netlist "$HANDOFF_DIR/valu.v" "$broken/valu.v" --cell valu_lane || exit 1
        expect_failure "netlist with an unknown cell" "valu links with no missing cell, pin or port|valu_lane_unknown" \
            netlist_check "$logs/valu_broken_netlist.log" valu SS "$broken/valu.v" "$HANDOFF_DIR/valu_SS.spef"
        ;;
    dropin)
        if [ -z "${DROPIN_REFERENCE:-}" ]; then
            echo "dropin: no earlier abstract named in DROPIN_REFERENCE, so the check can't run"
            echo "handoff check dropin: FAILED"
            exit 1
        fi
        expect_pass "valu.lef against $DROPIN_REFERENCE" dropin_check "$logs/dropin.log" "$HANDOFF_DIR/valu.lef" "$DROPIN_REFERENCE"

        # Move a pin one track, remove it, widen the outline, drop a supply strap, cut a line short
        for fault in move remove outline supply unparsed; do
            python3 tests/handoff/break_view.py dropin "$HANDOFF_DIR/valu.lef" "$broken/valu_$fault.lef" --fault "$fault" \
                --pin op_valid --supply VDD || exit 1
        done
        expect_failure "abstract with op_valid one M4 track up" "same layers and rectangles on every signal pin|op_valid" \
            dropin_check "$logs/dropin_move.log" "$broken/valu_move.lef" "$DROPIN_REFERENCE"
        expect_failure "abstract without op_valid" "every pin of the reference present|op_valid" \
            dropin_check "$logs/dropin_remove.log" "$broken/valu_remove.lef" "$DROPIN_REFERENCE"
        expect_failure "abstract one site wider" "same macro and outline|SIZE" \
            dropin_check "$logs/dropin_outline.log" "$broken/valu_outline.lef" "$DROPIN_REFERENCE"
        expect_failure "abstract with one VDD strap removed" "same layers and rectangles on every supply pin|VDD" \
            dropin_check "$logs/dropin_supply.log" "$broken/valu_supply.lef" "$DROPIN_REFERENCE"
        expect_failure "abstract with a rectangle of three numbers" "both abstracts read|line" \
            dropin_check "$logs/dropin_unparsed.log" "$broken/valu_unparsed.lef" "$DROPIN_REFERENCE"

        # Name an earlier abstract that does not exist
        expect_failure "earlier abstract missing" "both abstracts read|No such file" \
            dropin_check "$logs/dropin_missing.log" "$HANDOFF_DIR/valu.lef" "$broken/missing.lef"
        ;;
    *)
        echo "handoff check: unknown check $check, one of lef, liberty, sdc, gds, netlist, dropin"
        exit 2
        ;;
esac

if [ "$status" -eq 0 ]; then
    echo "handoff check $check: all runs as expected in $(( $(date +%s) - start )) s"
else
    echo "handoff check $check: FAILED after $(( $(date +%s) - start )) s"
fi
exit "$status"
