#!/bin/sh
# Usage: floorplan_check_test.sh CHECK_COMMAND...
# The check must fail on a placed DEF with one SRAM turned upright (R0) and on a DEF that is
# not there; the environment otherwise names the good files.
set -u
folder=$FLOW_DIR/floorplan_check_test
mkdir -p "$folder"

sed '/^COMPONENTS/,/^END COMPONENTS/ s/^\(    - u_q_sram\.u_macro fakeram_256x128 + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/' \
    "$PLACE_DEF" > "$folder/turned.def"
if cmp -s "$PLACE_DEF" "$folder/turned.def"; then
    echo "FAIL: the turned copy is no different from $PLACE_DEF"
    exit 1
fi

status=0
PLACE_DEF=$folder/turned.def "$@" > "$folder/turned.log" 2>&1 && status=1
grep -q '^FAIL macros/u_q_sram/orientation' "$folder/turned.log" || status=1
grep '^FAIL\|CHECK' "$folder/turned.log"

PLACE_DEF=$folder/missing.def "$@" > "$folder/missing.log" 2>&1 && status=1
grep -q 'could not run' "$folder/missing.log" || status=1
grep 'CHECK' "$folder/missing.log"

[ $status = 0 ] && echo "FLOORPLAN CHECK TEST PASS: both bad inputs failed" || echo "FLOORPLAN CHECK TEST FAIL"
exit $status
