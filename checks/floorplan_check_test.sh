#!/bin/sh
# Usage: floorplan_check_test.sh CHECK_COMMAND...
# The check must fail on a placed DEF with one SRAM turned upright (R0), on one with the pins
# ring_in_data[3] and ring_in_data[4] swapped, and on a DEF that is not there; the environment
# otherwise names the good files.
set -u
folder=$FLOW_DIR/floorplan_check_test
mkdir -p "$folder"

sed '/^COMPONENTS/,/^END COMPONENTS/ s/^\(    - u_q_sram\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
    "$PLACE_DEF" > "$folder/turned.def"
if cmp -s "$PLACE_DEF" "$folder/turned.def"; then
    echo "FAIL: the turned copy is no different from $PLACE_DEF"
    exit 1
fi

awk -v first='ring_in_data[3]' -v second='ring_in_data[4]' '
     /^PINS/ { inside = 1 }
     /^END PINS/ { inside = 0 }
     inside && $1 == "-" { name = $2 }
     NR == FNR { if (inside && /(PLACED|FIXED) \(/) place[name] = $0; next }
     inside && /(PLACED|FIXED) \(/ && name == first { $0 = place[second] }
     inside && /(PLACED|FIXED) \(/ && name == second { $0 = place[first] }
     { print }' "$PLACE_DEF" "$PLACE_DEF" > "$folder/swapped.def"
if cmp -s "$PLACE_DEF" "$folder/swapped.def"; then
    echo "FAIL: the swapped copy is no different from $PLACE_DEF"
    exit 1
fi

status=0
PLACE_DEF=$folder/turned.def "$@" > "$folder/turned.log" 2>&1 && status=1
grep -q '^FAIL macros/u_q_sram/orientation' "$folder/turned.log" || status=1
grep '^FAIL\|CHECK' "$folder/turned.log"

PLACE_DEF=$folder/swapped.def "$@" > "$folder/swapped.log" 2>&1 && status=1
grep -q '^FAIL pins/ring_in_data\[3\] and ring_out_data\[3\]: at heights' "$folder/swapped.log" || status=1
grep -q '^FAIL pins/ring_in_data\[4\] and ring_out_data\[4\]: at heights' "$folder/swapped.log" || status=1
grep '^FAIL\|CHECK' "$folder/swapped.log"

PLACE_DEF=$folder/missing.def "$@" > "$folder/missing.log" 2>&1 && status=1
grep -q 'could not run' "$folder/missing.log" || status=1
grep 'CHECK' "$folder/missing.log"

[ $status = 0 ] && echo "FLOORPLAN CHECK TEST PASS: the three bad inputs failed" || echo "FLOORPLAN CHECK TEST FAIL"
exit $status
