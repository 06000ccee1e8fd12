# Target check commands, sourced by the run scripts

: "${PNR_CMD:?set PNR_CMD to the layout command, as make does}"
work=${TARGETS_WORK:-build/targets}
logs=$work/logs

# Run one check and show its own lines; $1 prefix of its lines, $2 log, then the command
# The tool's lines stay in the log. A run without a verdict, or whose status disagrees with it, fails.
run_check() {
    local prefix=$1 log=$2 status
    shift 2
    mkdir -p "$(dirname "$log")"
    "$@" > "$log" 2>&1
    status=$?
    grep "^$prefix: " "$log"
    if grep -q "^$prefix: PASS$" "$log" && [ "$status" -eq 0 ]; then
        return 0
    fi
    if ! grep -q "^$prefix: FAIL$" "$log"; then
        tail -n 15 "$log"
        echo "$prefix: no verdict (exit status $status), log in $log"
        echo "$prefix: FAIL"
    fi
    return 1
}

# Layout checks; $1 log, then the inputs
utilization_check() {
    run_check utilization "$1" env TARGET_DB="$2" TARGET_REPORT="$3" $PNR_CMD tests/targets/utilization.tcl
}
channels_check() {
    run_check channels "$1" env TARGET_DB="$2" $PNR_CMD tests/targets/channels.tcl
}
slvt_check() {
    local log=$1
    shift
    run_check slvt "$log" python3 tests/targets/slvt_share.py "$@"
}
m7_check() {
    run_check m7 "$1" env TARGET_DB="$2" $PNR_CMD tests/targets/free_m7.tcl
}
pins_check() {
    run_check pins "$1" env TARGET_DB="$2" $PNR_CMD tests/targets/facing_pins.tcl
}
outline_check() {
    run_check outline "$1" env TARGET_DB="$2" $PNR_CMD tests/targets/outline.tcl
}

# Flat checks; $1 timing or clock, $2 func or shift, $3 corner, $4 log, then settings that replace the level's own
flat_libs() {
    if [ "$1" = fast ]; then echo "$LIBS_FAST"; else echo "$LIBS_SLOW"; fi
}
flat_script() {
    if [ "$1" = clock ]; then echo tests/targets/clock_skew.tcl; else echo tests/targets/flat_timing.tcl; fi
}
flat_prefix() {
    if [ "$1" = clock ]; then echo clock; else echo "flat timing"; fi
}
flat_valu() {
    local kind=$1 mode=$2 corner=$3 log=$4 sdc=$VALU_SDC
    shift 4
    if [ "$mode" = shift ]; then sdc=$VALU_SHIFT_SDC; fi
    run_check "$(flat_prefix "$kind")" "$log" env FLAT_TOP=valu FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_REPORTS="$work/flat_valu" \
        FLAT_LIBS="$(flat_libs "$corner") $SRAM_LIBS" FLAT_NETLISTS="$VALU_NETLIST $LANE_NETLIST" FLAT_SPEF="$VALU_SPEF" \
        FLAT_BLOCK=valu_lane FLAT_BLOCK_COUNT=8 FLAT_BLOCK_SPEF="$LANE_SPEF" FLAT_SDC="$sdc" FLAT_SRAM_COUNT=9 \
        FLAT_CLOCKS="core_clk fab_clk" FLAT_LOCKUP_COUNT=32 \
        "$@" $PNR_CMD "$(flat_script "$kind")"
}
flat_lane() {
    local kind=$1 mode=$2 corner=$3 log=$4 sdc=$LANE_SDC
    shift 4
    if [ "$mode" = shift ]; then sdc=$LANE_SHIFT_SDC; fi
    run_check "$(flat_prefix "$kind")" "$log" env FLAT_TOP=valu_lane FLAT_MODE="$mode" FLAT_CORNER="$corner" FLAT_REPORTS="$work/flat_valu_lane" \
        FLAT_LIBS="$(flat_libs "$corner")" FLAT_NETLISTS="$LANE_NETLIST" FLAT_SPEF="$LANE_SPEF" FLAT_SDC="$sdc" \
        FLAT_SRAM_COUNT=0 FLAT_CLOCKS=core_clk FLAT_LOCKUP_COUNT=4 "$@" $PNR_CMD "$(flat_script "$kind")"
}

# Gather the insertion delay of both corners into one report and print it; $1 folder of the clock runs, $2 report
insertion_report() {
    local folder=$1 report=$2 corner status=0
    {
        echo "Clock insertion delay from the clock port, propagated clocks on the routed parasitics (ps)"
        printf '%-7s %-9s %-10s %7s %8s %8s %8s\n' corner clock group sinks min mean max
    } > "$report"
    for corner in slow fast; do
        if [ -s "$folder/insertion_delay_$corner.rpt" ]; then
            cat "$folder/insertion_delay_$corner.rpt" >> "$report"
        else
            echo "insertion delay: no figures at $corner in $folder"
            status=1
        fi
    done
    cat "$report"
    echo "insertion delay: written to $report"
    return "$status"
}
