#!/usr/bin/env bash
# Equivalence check against the RTL

set -euo pipefail

name=$1
netlist=$2
stages=$3
scan=${4:-}

design_json=${DESIGN_JSON:-design.json}
top=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["top"])' "$design_json")
rtl=$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
libs="$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib"
for sram in sky130_sram_1kbyte_1rw1r_32x256_8 sky130_sram_2kbyte_1rw1r_32x512_8; do
  libs="$libs $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lib/${sram}_TT_1p8V_25C.lib"
done

# Work in the resolved build folder with the inputs one level down, because
# eqcheck refuses a path through a symbolic link and inputs beside its job.
work=$(readlink -f "$BUILD")/eqcheck/$name
rm -rf "$work"
mkdir -p "$work/in"
echo "eqcheck: $name in $work"

# Write the reference
remove=()
constants=""
if [ "$scan" = scan ]; then
  remove=(--remove-port scan_out)
  constants="scan_en: 0, test_mode: 0"
fi
gatesyn ref --threads "${THREADS:-4}" --top "$top" $(printf -- '--lib %s ' $libs) "${remove[@]}" \
  -o "$work/in/reference.v" $rtl > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Copy the netlist, with the scan outputs made internal when the chains are stitched
if [ "$scan" = scan ]; then
  python3 - "$netlist" "$work/in/netlist.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head, rest = text.split(";", 1)
head = re.sub(r",\s*scan_out\b", "", head)
head = re.sub(r"\(\s*scan_out\s*,", "(", head)
rest, count = re.subn(r"\boutput\s+(\[7:0\]\s+)scan_out\s*;", r"wire \1scan_out;", rest, count=1)
if count != 1:
    sys.exit("eqcheck: no scan_out port in " + sys.argv[1])
open(sys.argv[2], "w").write(head + ";" + rest)
PY
else
  cp "$netlist" "$work/in/netlist.v"
fi
cp -r "$stages" "$work/in/stages"

# Fill the job
liberty=$(printf "'%s', " $libs)
sed -e "s|@TOP@|$top|" -e "s|@LIBERTY@|${liberty%, }|" -e "s|@CONSTANTS@|$constants|" \
    -e "s|@THREADS@|${THREADS:-4}|" tools/eqcheck.yaml.in > "$work/job.yaml"

# Prove
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
grep -h "Verdict" "$work/run.log" || tail -5 "$work/run.log"
echo "eqcheck: $name exit $status"
exit $status
