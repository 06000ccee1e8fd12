#!/usr/bin/env bash
# Spare cell check runs of one level

set -u
cd "$(dirname "$0")/../.."
: "${PNR_CMD:?set PNR_CMD to the layout command, as make does}"
level=${1:?name the level}
work=${SPARE_WORK:?set SPARE_WORK to a folder for the broken copies}
: "${CHECK_LEFS:?set CHECK_LEFS to the LEFs of the level}"
: "${CHECK_LIBS:?set CHECK_LIBS to the cell libraries of the level}"
: "${SPARE_REACH:?set SPARE_REACH to the reach limit in um}"
def=${CHECK_DEF:-}
record=${SPARE_RECORD:-}
status=0

rm -rf "$work"
mkdir -p "$work"
for input in "$def" "$record"; do
    if [ ! -s "$input" ]; then
        echo "spares check: $level has no ${input:-layout or record}, so nothing can be checked"
        exit 1
    fi
done

# Run the check; $1 name, $2 DEF, $3 record
check() {
    env CHECK_DEF="$2" SPARE_RECORD="$3" SPARE_LIST="$work/$1.lst" \
        $PNR_CMD tests/spares/check_spares.tcl > "$work/$1.log" 2>&1
}

# Check the real layout, which must pass
echo "spares check: $level as built"
if check real "$def" "$record" && grep -q "^spares: PASS$" "$work/real.log"; then
    grep "^spares:" "$work/real.log"
    echo "spares check: $level as built passed"
else
    grep "^spares:" "$work/real.log" || tail -n 20 "$work/real.log"
    echo "spares check: $level as built FAILED"
    status=1
fi

# Check a broken input, which must fail on the expected fault; $1 name, $2 expected (ERE), $3 DEF, $4 record
expect_failure() {
    local name=$1 expected=$2
    echo "spares check: $level $name"
    if check "$name" "$3" "$4"; then
        echo "spares check: $level $name passed, but must fail"
        status=1
    elif grep "^spares: FAILED" "$work/$name.log" | grep -Eq -- "$expected"; then
        grep "^spares: FAILED" "$work/$name.log" | grep -E -- "$expected" | head -n 3
        echo "spares check: $level $name failed as it must"
    else
        grep "^spares:" "$work/$name.log" | tail -n 20 || tail -n 20 "$work/$name.log"
        echo "spares check: $level $name did not fail on '$expected'"
        status=1
    fi
}

# Break a copy of the layout, and of the record with a third argument, and check it; $1 case, $2 expected failure
# The copy is deleted after its run, because a top DEF is about 60 MB.
break_and_check() {
    local name=$1 expected=$2 broken_record=$record
    local record_option=()
    if [ "${3:-}" = record ]; then
        broken_record=$work/$name.rpt
        record_option=(--record-out "$broken_record")
    fi
    if python3 tests/spares/break_spares.py "$def" "$record" --case "$name" --def-out "$work/$name.def" --lef $CHECK_LEFS \
        "${record_option[@]}" "${used_option[@]}"; then
        expect_failure "$name" "$expected" "$work/$name.def" "$broken_record"
    else
        echo "spares check: $level $name has no broken copy"
        status=1
    fi
    rm -f "$work/$name.def"
}

# Broken copies take free spares, not those that an ECO used
used_option=()
if [ -n "${SPARE_USED:-}" ]; then
    used_option=(--used "$SPARE_USED")
fi

# Break the spares
break_and_check removed "FAILED missing: "
break_and_check open_input "FAILED gate input: "
break_and_check moved "FAILED moved: "
break_and_check resized "FAILED resized: "
break_and_check output_load "FAILED gate output: "
break_and_check flop_data "FAILED flop data: "
break_and_check flop_clock "FAILED flop clock: "
break_and_check clock_inverted "FAILED flop clock edge: "
break_and_check tie_high "FAILED tie cell: " record

# Drop the cluster whose loss leaves a cell farthest out of reach
channel_option=()
if [ -n "${SPARE_CHANNEL_REACH:-}" ]; then
    channel_option=(--channel-reach "$SPARE_CHANNEL_REACH")
fi
if python3 tests/spares/break_spares.py "$def" "$record" --case cluster_removed --record-out "$work/cluster_removed.rpt" \
    --lef $CHECK_LEFS --reach "$SPARE_REACH" "${channel_option[@]}"; then
    expect_failure cluster_removed "FAILED (channel )?reach: " "$def" "$work/cluster_removed.rpt"
else
    echo "spares check: $level cluster_removed has no broken record"
    status=1
fi

# Leave the record out, empty it, and add a line that does not parse
expect_failure no_record "no record" "$def" "$work/none.rpt"
grep "^#" "$record" > "$work/empty.rpt"
expect_failure empty_record "empty record" "$def" "$work/empty.rpt"
{ cat "$record"; echo "spare spare_extra INVx2_ASAP7_75t_R 0 0"; } > "$work/bad_line.rpt"
expect_failure bad_line "FAILED record: line [0-9]+ .* does not parse" "$def" "$work/bad_line.rpt"

# List a free spare as used by an ECO
if [ -n "${SPARE_USED:-}" ]; then
    free=$(awk '$1 == "spare" && $8 == "gate" { print $2, $3; exit }' "$record")
    { cat "$SPARE_USED"; echo "used broken_gate ${free% *} ${free#* } 0 0 1"; } > "$work/used_free.rpt"
    SPARE_USED="$work/used_free.rpt" expect_failure used_free "FAILED used spare: " "$def" "$record"
fi

# Cut the layout short
head -c 200000 "$def" > "$work/cut.def"
expect_failure cut_def "does not read" "$work/cut.def" "$record"
rm -f "$work/cut.def"

if [ "$status" -eq 0 ]; then
    echo "spares check: $level all runs as expected"
else
    echo "spares check: $level FAILED"
fi
exit "$status"
