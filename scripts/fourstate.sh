#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# fourstate.sh: four-state reset simulation under Icarus
# ---------------------------------------------------------------------------
#
# Usage: scripts/fourstate.sh [RTL_DIR]
# Run from the repository root. FOURSTATE_WORK selects the build folder.

set -euo pipefail

rtl_dir=${1:-rtl}
work=${FOURSTATE_WORK:-build/fourstate}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog

fail() {
  echo "fourstate: $*" >&2
  exit 1
}

# Tools and inputs
for tool in iverilog vvp python3; do
  command -v "$tool" >/dev/null || fail "$tool not found"
done
[[ -f design.json ]] || fail "design.json not found, run from the repository root"
[[ -d $rtl_dir ]] || fail "RTL folder $rtl_dir not found"
for model in fakeram7_256x32.v fakeram_256x64.v stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v; do
  [[ -f $models/$model ]] || fail "$models/$model not found"
done

# RTL in the order of design.json, taken from the chosen folder
mapfile -t sources < <(python3 -c '
import json, sys
for name in json.load(open("design.json"))["files"]:
    print(sys.argv[1] + "/" + name.split("/", 1)[1])
' "$rtl_dir")
(( ${#sources[@]} > 0 )) || fail "no RTL files listed in design.json"
for source in "${sources[@]}"; do
  [[ -f $source ]] || fail "$source not found"
done

mkdir -p "$work/models"
rm -f "$work/fourstate.vvp" "$work/compile.log" "$work/sim.log"

# Macro and cell views for Icarus
# Icarus rejects the SRAM models' edge-sensitive path delay and several specify entries of
# the sequential cell file, so views without them are written to the build folder. The
# SRAM path delay is zero and the clock gate keeps its function and timing checks.
for ram in fakeram7_256x32 fakeram_256x64; do
  sed '/(posedge clk \*> rd_out)/d' "$models/$ram.v" >"$work/models/$ram.v"
  cmp -s "$models/$ram.v" "$work/models/$ram.v" && fail "no path delay removed from $ram.v"
done

cells=$models/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
{
  echo '`timescale 1ns/10ps'
  awk '/^primitive altos_latch \(/ {on = 1} on {print} on && /^endprimitive/ {exit}' "$cells"
  awk '/^module ICGx1_ASAP7_75t_R / {on = 1} on {print} on && /^endmodule/ {exit}' "$cells"
} >"$work/models/icg.v"
grep -q '^endprimitive' "$work/models/icg.v" || fail "altos_latch not found in $cells"
grep -q '^endmodule' "$work/models/icg.v" || fail "ICGx1_ASAP7_75t_R not found in $cells"

# Compile
if ! iverilog -g2012 -o "$work/fourstate.vvp" -s fourstate_tb \
    tests/fourstate_tb.sv "${sources[@]}" \
    "$work/models/fakeram7_256x32.v" "$work/models/fakeram_256x64.v" "$work/models/icg.v" \
    >"$work/compile.log" 2>&1; then
  grep -v 'sorry: constant selects' "$work/compile.log" >&2 || true
  fail "compile failed, see $work/compile.log"
fi

# Simulate
status=0
timeout 600 vvp -n "$work/fourstate.vvp" >"$work/sim.log" 2>&1 || status=$?
grep -v '^warning: ce_in=1' "$work/sim.log" | grep -v 'VCD info' || true
(( status == 0 )) || fail "vvp ended with status $status"

last=$(tail -n 1 "$work/sim.log")
[[ $last == "FOURSTATE PASS" ]] || fail "last line is not FOURSTATE PASS"
