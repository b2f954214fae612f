#!/usr/bin/env bash
# ----------------------------------------------------------------------
# scan_shift_top.sh
# Scan shift simulation of the top netlist
# ----------------------------------------------------------------------

# Usage: scan_shift_top.sh [top database [partition database [work directory]]]

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top_database=${1:-$root/build/kenton_hre/results/asap7/kenton_hre/base/3_place.odb}
port_database=${2:-$root/build/hre_port/results/asap7/hre_port/lanes2/3_place.odb}
work=${3:-$root/build/scan_top/shift}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
threads=4
chains=35

fail() {
    echo "SCAN FAIL $*"
    exit 1
}

for tool in openroad yosys verilator timeout; do
    command -v $tool > /dev/null || fail "tool $tool is missing"
done
[[ -f $top_database ]] || fail "database $top_database is missing"
[[ -f $port_database ]] || fail "database $port_database is missing"
rm -rf "$work/obj" "$work/hre_port" "$work/kenton_hre" "$work/models.v"
mkdir -p "$work"

# ----------------------------------------------------------------------
# Netlists and chain lengths
# ----------------------------------------------------------------------

# The partition's chains are traced in its own database first, and the
# top's trace counts them where a chain passes through a partition.
trace() {
    local level=$1 database=$2
    shift 2
    env "$@" SCAN_DB="$database" SCAN_DIR="$work/$level" \
        timeout 1200 openroad -exit -no_init -threads $threads "$root/scripts/scan_trace.tcl" \
        > "$work/$level.log" 2>&1 || fail "netlist: openroad failed on $level, see $work/$level.log"
    grep -E '^(WARNING|ERROR): |chains,' "$work/$level.log" || true
    for file in $level.v scan_lengths.txt masters.txt; do
        [[ -s $work/$level/$file ]] || fail "netlist: $level/$file was not written"
    done
}
trace hre_port "$port_database"
trace kenton_hre "$top_database" SCAN_BLOCKS="hre_port=$work/hre_port/scan_lengths.txt"

plusargs=()
open_chains=()
while read -r chain length status; do
    [[ $chain =~ ^[0-9]+$ && $length =~ ^[0-9]+$ ]] || fail "netlist: unparsed line in scan_lengths.txt"
    (( length > 0 )) || fail "chain $chain is untraceable from scan_in[$chain] or from scan_out[$chain]"
    plusargs+=("+scan_length$chain=$length")
    [[ $status == closed ]] || open_chains+=("$chain")
done < <(tail -n +2 "$work/kenton_hre/scan_lengths.txt")
(( ${#plusargs[@]} == chains )) || fail "netlist: ${#plusargs[@]} chains traced, $chains expected"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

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
done < <(sort -u "$work/hre_port/masters.txt" "$work/kenton_hre/masters.txt")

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
TMPDIR=/tmp timeout 300 yosys -q -s "$work/models.ys" > "$work/models.log" 2>&1 \
    || fail "models: yosys failed, see $work/models.log"
for master in "${liberty_cells[@]}"; do
    grep -q "^module $master(" "$work/models.v" || fail "models: no Liberty model for $master"
done

# ----------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------

# Verilator's data-flow optimizer is left out: on both levels together it
# took 34 minutes, against under 4 minutes for the whole conversion without it.
timeout 3600 verilator --binary --timing --top-module scan_shift_top_tb \
    --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -fno-dfg \
    -j $threads --build-jobs $threads --threads 1 \
    --Mdir "$work/obj" -o scan_shift_top \
    "$root/tests/scan_shift_top_tb.sv" "$work/kenton_hre/kenton_hre.v" "$work/hre_port/hre_port.v" \
    "$work/models.v" "${platform_models[@]}" "${macro_models[@]}" \
    > "$work/build.log" 2>&1 || fail "build: verilator failed or timed out, see $work/build.log"

timeout 1200 "$work/obj/scan_shift_top" +verilator+quiet "${plusargs[@]}" > "$work/run.log" 2>&1 \
    || fail "run: simulation failed or timed out, see $work/run.log"
grep -v '^- ' "$work/run.log" | sed -n '/^chain\|^SCAN/p'
result=$(grep -v '^- ' "$work/run.log" | grep . | tail -1)

if (( ${#open_chains[@]} )); then
    fail "chain ${open_chains[*]} is open in the database"
fi
[[ $result == "SCAN PASS" ]] || exit 1
echo "SCAN PASS"
