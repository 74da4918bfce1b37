#!/bin/sh
set -eu

# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real
# folder behind build/, with its inputs one level below.
work=$(realpath -m "$EQUIV_DIR")
rm -rf "$work"
mkdir -p "$work/in"

libs=""
quoted=""
for lib in $SLOW_LIBS $MACRO_LIBS; do
    libs="$libs --lib $lib"
    quoted="$quoted${quoted:+, }'$lib'"
done
# The RTL ties the scan outputs low and the layout drives them from the chains, so both
# designs lose them, and scan_en is held at 0.
gatesyn ref --threads "$THREADS" --top "$DESIGN_TOP" $libs --remove-port scan_out --findings "$work/in/findings.txt" \
    -o "$work/in/ref.v" $RTL_FILES > "$work/ref.log" 2>&1 || { tail -n 20 "$work/ref.log"; exit 1; }
cp -r "$SYNTH_DIR/stages" "$work/in/stages"
python3 - "$NETLIST" "$work/in/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
text, headers = re.subn(r",\s*scan_out\);", ");", text, count=1)
text, ports = re.subn(r"\boutput (\[\d+:0\] )?scan_out;", r"wire \1scan_out;", text, count=1)
if headers != 1 or ports != 1:
    sys.exit(f"{sys.argv[1]}: no scan_out port to take off")
open(sys.argv[2], "w").write(text)
PY

# An x of the RTL may take any value only where the reference says that the text leaves one.
golden_x=free
grep -q '^\(x\|undriven\|full_case\|parallel_case\) ' "$work/in/findings.txt" && golden_x=dont_care
sed -e "s|@TOP@|$DESIGN_TOP|" -e "s|@LIBS@|$quoted|" -e "s|@GOLDEN_X@|$golden_x|" -e "s|@THREADS@|$THREADS|" \
    tools/eqcheck_job.yaml > "$work/job.yaml"

status=0
(cd "$work" && eqcheck --config job.yaml > eqcheck.log 2>&1) || status=$?
grep 'Verdict' "$work/eqcheck.log" || tail -n 20 "$work/eqcheck.log"
exit $status
