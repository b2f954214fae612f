#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift.sh
# Scan shift simulation of the partition netlist
# ----------------------------------------------------------------------

# Usage: scan_shift.sh [database [work directory]]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
database=${1:-$root/build/hre_port/results/asap7/hre_port/lanes2/3_place.odb}
work=${2:-$root/build/scan_shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
threads=4

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

for tool in openroad yosys verilator timeout; do
    command -v $tool > /dev/null || fail "tool $tool is missing"
done
[[ -f $database ]] || fail "database $database is missing"
rm -rf "$work/obj" "$work/hre_port.v" "$work/scan_lengths.txt" "$work/masters.txt" "$work/models.v"
mkdir -p "$work"

# Netlist and chain lengths
SCAN_DB=$database SCAN_DIR=$work \
    timeout 600 openroad -exit -no_init -threads $threads "$root/scripts/scan_netlist.tcl" \
    > "$work/netlist.log" 2>&1 || fail "netlist: openroad failed, see $work/netlist.log"
grep -E '^(WARNING|ERROR): chain|chains,' "$work/netlist.log" || true
for file in hre_port.v scan_lengths.txt masters.txt; do
    [[ -s $work/$file ]] || fail "netlist: $file was not written"
done

plusargs=()
open_chains=()
while read -r chain length status; do
    [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || fail "netlist: unparsed line in scan_lengths.txt"
    plusargs+=("+scan_length$chain=$length")
    [[ $status == closed ]] || open_chains+=("$chain")
done < <(tail -n +2 "$work/scan_lengths.txt")
(( ${#plusargs[@]} == 4 )) || fail "netlist: ${#plusargs[@]} chains traced, 4 expected"

# Cell models
# Cells of the regular threshold use the platform's own Verilog models.
# The platform has none for the low and super-low thresholds, so those are
# built from the typical-corner Liberty, whose flip-flops are plain ff groups.
platform_models=("$platform"/verilog/stdcell/asap7sc7p5t_*_RVT_TT_*.v)
liberty_cells=()
macro_models=()
while read -r master; do
    if [[ $master == fakeram* ]]; then
        [[ -f $platform/verilog/$master.v ]] || fail "models: no model for macro $master"
        macro_models+=("$platform/verilog/$master.v")
    elif ! grep -q "^module $master " "${platform_models[@]}"; then
        liberty_cells+=("$master")
    fi
done < "$work/masters.txt"

liberty_files=()
for threshold in LVT SLVT; do
    for family in AO INVBUF OA SEQ SIMPLE; do
        liberty_files+=("$(ls "$platform"/lib/NLDM/asap7sc7p5t_${family}_${threshold}_TT_nldm_*.lib* | head -1)")
    done
done
{
    for file in "${liberty_files[@]}"; do
        echo "read_liberty -ignore_miss_func $file"
    done
    echo "select ${liberty_cells[*]}"
    echo "write_verilog -selected -noattr $work/models.v"
} > "$work/models.ys"
timeout 300 yosys -q -s "$work/models.ys" > "$work/models.log" 2>&1 || fail "models: yosys failed, see $work/models.log"
for master in "${liberty_cells[@]}"; do
    grep -q "^module $master(" "$work/models.v" || fail "models: no Liberty model for $master"
done

# Build
timeout 1800 verilator --binary --timing --top-module scan_shift_tb \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -j $threads --build-jobs $threads --threads 1 \
    --Mdir "$work/obj" -o scan_shift \
    "$root/tests/scan_shift_tb.sv" "$work/hre_port.v" "$work/models.v" \
    "${platform_models[@]}" "${macro_models[@]}" \
    > "$work/build.log" 2>&1 || fail "build: verilator failed, see $work/build.log"

# Run
timeout 600 "$work/obj/scan_shift" +verilator+quiet "${plusargs[@]}" > "$work/run.log" 2>&1 \
    || fail "run: simulation failed or timed out, see $work/run.log"
grep -v '^- ' "$work/run.log" | sed -n '/^chain\|^SCAN/p'
result=$(grep -v '^- ' "$work/run.log" | grep . | tail -1)

if (( ${#open_chains[@]} )); then
    fail "chain ${open_chains[*]} is open in the database"
fi
[[ $result == "SCAN PASS" ]] || exit 1
echo "SCAN PASS"
