#!/usr/bin/env bash
# Four-state reset check

set -euo pipefail
cd "$(dirname "$0")/.."

BENCH_TOP=reset_x_tb
BENCH=tb/reset_x_tb.sv
NETLIST=${NETLIST:-build/polaris_das/synth/polaris_das.v}
CELL_DIR=${PDK_ROOT:-/opt/pdk}/sky130A/libs.ref/sky130_fd_sc_hd/verilog
OUT=${CHECKS:-build/polaris_das/checks}/reset_x

fail() {
  echo "reset-x: FAIL: $*"
  exit 1
}

# Read the arguments
case_patch=
if [[ $# -gt 0 ]]; then
  [[ $1 == --case && $# -eq 2 ]] || fail "usage: $0 [--case PATCH]"
  case_patch=$2
  [[ -f $case_patch ]] || fail "$case_patch is missing"
  OUT=${OUT}_case
fi
mkdir -p "$OUT"

# Find the simulator
if [[ -z ${SIM_COMMAND:-} ]]; then
  SIM_COMMAND=$(make -s --no-print-directory -f tools/tools.mk \
    --eval "sim-command: ; @echo \$(call SIM,$BENCH_TOP,)" sim-command) || fail "cannot read the simulator command from tools/tools.mk"
fi
read -r -a simulator <<< "$SIM_COMMAND"
[[ ${#simulator[@]} -gt 0 ]] || fail "no simulator command in tools/tools.mk"
command -v "${simulator[0]}" > /dev/null || fail "simulator ${simulator[0]} not found on the path"

# Collect the sources
design_json=${DESIGN_JSON:-design.json}
mapfile -t rtl < <(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_json")
[[ ${#rtl[@]} -gt 0 ]] || fail "$design_json lists no RTL"
macro_models=(tb/macros/*.v)
rtl_models=(tb/cells/*.v)
cell_models=("$CELL_DIR/primitives.v" "$CELL_DIR/sky130_fd_sc_hd.v")
for file in "${rtl[@]}" "${macro_models[@]}" "${rtl_models[@]}" "$BENCH"; do
  [[ -f $file ]] || fail "$file is missing"
done
[[ ${#macro_models[@]} -eq 2 ]] || fail "tb/macros must hold the two SRAM models"

# Run the bench once and judge its log
# A run passes only with a zero exit and the bench's own pass line.
run() {
  local name=$1
  shift
  local log=$OUT/$name.log
  echo "reset-x: $name: simulating, log in $log"
  printf '%q ' "${simulator[@]}" "$@" > "$OUT/$name.cmd"
  echo >> "$OUT/$name.cmd"
  local start status=0
  start=$(date +%s.%N)
  "${simulator[@]}" "$@" > "$log" 2>&1 || status=$?
  grep '^reset-x:' "$log" | sed "s/^reset-x:/reset-x: $name:/" || true
  printf 'reset-x: %s: simulator exit %d after %.1f s\n' "$name" "$status" "$(awk -v start="$start" -v end="$(date +%s.%N)" 'BEGIN { print end - start }')"
  [[ $status -eq 0 ]] && grep -qx 'RESET X PASS' "$log" && ! grep -q 'RESET X FAIL' "$log"
}

# Check the failing case on a patched copy of the RTL
if [[ -n $case_patch ]]; then
  rm -rf "$OUT/rtl" && mkdir -p "$OUT/rtl"
  cp "${rtl[@]}" "$OUT/rtl/"
  patch --quiet -p1 -d "$OUT" < "$case_patch" || fail "$case_patch does not apply to the RTL"
  echo "reset-x: case $case_patch applied to a copy of the RTL"
  patched=("${rtl[@]/#rtl\//$OUT/rtl/}")
  if run rtl_case "${rtl_models[@]}" "${macro_models[@]}" "${patched[@]}" "$BENCH"; then
    fail "the patched RTL passed"
  fi
  grep -q '^reset-x: phase_valid is x' "$OUT/rtl_case.log" || fail "the patched RTL failed, but not on phase_valid"
  echo "reset-x: case failed on phase_valid, as it should"
  exit 0
fi

failed=0

# Check the RTL
if run rtl "${rtl_models[@]}" "${macro_models[@]}" "${rtl[@]}" "$BENCH"; then
  echo "reset-x: rtl: pass"
else
  echo "reset-x: rtl: FAIL"
  failed=1
fi

# Check the synthesized netlist
if [[ ! -f $NETLIST ]]; then
  echo "reset-x: netlist: FAIL: $NETLIST is missing (make synth writes it)"
  failed=1
elif [[ ! -f ${cell_models[0]} || ! -f ${cell_models[1]} ]]; then
  echo "reset-x: netlist: FAIL: no cell models in $CELL_DIR"
  failed=1
elif run netlist -DFUNCTIONAL -DUNIT_DELAY= "${cell_models[@]}" "${macro_models[@]}" "$NETLIST" "$BENCH"; then
  echo "reset-x: netlist: pass"
else
  echo "reset-x: netlist: FAIL"
  failed=1
fi

# Check the layout netlist, whose scan chains drive scan_out
checked="RTL and netlist"
if [[ -n ${LAYOUT_NETLIST:-} ]]; then
  if [[ ! -f $LAYOUT_NETLIST ]]; then
    echo "reset-x: layout: FAIL: $LAYOUT_NETLIST is missing"
    failed=1
  elif run layout -DFUNCTIONAL -DUNIT_DELAY= "${cell_models[@]}" "${macro_models[@]}" "$LAYOUT_NETLIST" "$BENCH"; then
    echo "reset-x: layout: pass"
  else
    echo "reset-x: layout: FAIL"
    failed=1
  fi
  checked="RTL, netlist and layout netlist"
fi

if [[ $failed -ne 0 ]]; then
  echo "reset-x: FAIL"
  exit 1
fi
echo "reset-x: PASS, $checked"
