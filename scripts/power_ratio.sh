#!/usr/bin/env bash
# ----------------------------------------------------------------------
# power_ratio.sh
# Idle to full-load standard-cell power
# ----------------------------------------------------------------------

# Usage: scripts/power_ratio.sh [work directory]
# POWER_PORT_DESIGN and POWER_TOP_DESIGN select each level's database or
# netlist, POWER_PORT_LEF the partition's abstract for a top netlist.

set -euo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$(mkdir -p "${1:-$root/build/power/run}" && cd "${1:-$root/build/power/run}" && pwd)
flow_home=${FLOW_HOME:-/opt/orfs/flow}
platform=$flow_home/platforms/asap7
port_results=$root/build/hre_port/results/asap7/hre_port/lanes2_eco
port_design=${POWER_PORT_DESIGN:-$port_results/6_final.odb}
top_design=${POWER_TOP_DESIGN:-$root/build/kenton_hre/results/asap7/kenton_hre/base/6_final.odb}
port_lef=${POWER_PORT_LEF:-$root/build/hre_port_abstract/results/asap7/hre_port/lanes2/hre_port.lef}
threads=4
limit_pct=15

# The dumps hold every pin of the simulated netlists, so a share below
# 99% means that names in the netlists and the dumps no longer match
annotated_min_pct=99

fail() {
    echo "POWER FAIL $*"
    exit 1
}

# Tools and inputs
for tool in openroad verilator yosys python3 timeout; do
    command -v $tool > /dev/null || fail "tool $tool is missing"
done
for file in "$port_design" "$top_design" \
    "$root/constraints/hre_port.sdc" "$root/constraints/kenton_hre.sdc" \
    "$root/tb/kenton_hre_tb.sv" "$root/tests/power_tb.sv" "$root/tests/power_replay_tb.sv"; do
    [[ -f $file ]] || fail "input $file is missing"
done

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Typical corner, every threshold the flow uses
libs=()
for threshold in LVT RVT SLVT; do
    for family in AO INVBUF OA SIMPLE SEQ; do
        matches=("$platform"/lib/NLDM/asap7sc7p5t_${family}_${threshold}_TT_nldm_2*.lib*)
        (( ${#matches[@]} == 1 )) && [[ -f ${matches[0]} ]] \
            || fail "no single typical $family $threshold library"
        libs+=("${matches[0]}")
    done
done
lefs=("$platform"/lef/asap7_tech_1x_*.lef "$platform"/lef/asap7sc7p5t_28_{L,R,SL}_1x_*.lef
      "$platform/lef/fakeram7_256x32.lef" "$platform/lef/fakeram_256x64.lef")

# Macro Liberty views stay out of the power sessions. With them, the
# timing tool reaches no pin behind a macro output and counts its VCD
# activity as zero. The top's constraints need the SRAM views, and the
# top holds no SRAM.
srams=("$platform/lib/NLDM/fakeram7_256x32.lib" "$platform/lib/NLDM/fakeram_256x64.lib")
for file in "${srams[@]}" "${lefs[@]}"; do
    [[ -f $file ]] || fail "platform file $file is missing"
done

# ----------------------------------------------------------------------
# Simulation netlists
# ----------------------------------------------------------------------

mkdir -p "$work/sim"

# Physical-only cells are left out
level_netlist() {
    local design=$1 level=$2 lefs=$3
    POWER_DESIGN=$design POWER_TOP=$level POWER_LEFS=$lefs \
    POWER_NETLIST=$work/sim/$level.v POWER_MASTERS=$work/sim/$level.masters \
        timeout 900 openroad -exit -no_init -threads $threads "$root/scripts/power_netlist.tcl" \
        > "$work/sim/$level.log" 2>&1 || fail "netlist: openroad failed on $design, see $work/sim/$level.log"
    grep -q "^module $level" "$work/sim/$level.v" || fail "netlist: no module $level in $design"

    # The dump leaves out names with a leading underscore, and tracing
    # them all would add every internal wire of the cell models. Cells and
    # nets of the netlist are renamed with a prefix here and back in each
    # dump.
    grep -q 'pwr_' "$work/sim/$level.v" && fail "netlist: $design already holds names starting pwr_"
    python3 -c '
import re, sys
path = sys.argv[1]
text = open(path).read()
plain = re.compile(r"(?<![A-Za-z0-9_$])_(?=[0-9])")
parts = re.split(r"(\\\S+)", text)
open(path, "w").write("".join(p if p.startswith("\\") else plain.sub("pwr_", p) for p in parts))
' "$work/sim/$level.v"
}

# A netlist of the top needs the partition's abstract
[[ $top_design == *.odb || -f $port_lef ]] || fail "input $port_lef is missing"
level_netlist "$port_design" hre_port "${lefs[*]}"
level_netlist "$top_design" kenton_hre "${lefs[*]} $port_lef"

# ----------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------

# Cells are modelled from the typical Liberty files that give the power,
# written by yosys as plain logic and edge-triggered registers, so that a
# clock tree of buffers cannot race its flip-flops in a zero-delay run.
# Clock gates have no Liberty function and keep the platform's latch
# model, renamed for other thresholds.
sort -u "$work/sim/hre_port.masters" "$work/sim/kenton_hre.masters" > "$work/sim/masters.txt"
cells=()
gates=()
while read -r master; do
    case $master in
        fakeram*|hre_port) ;;
        ICG*_ASAP7_75t_*) gates+=("$master") ;;
        *_ASAP7_75t_*) cells+=("$master") ;;
        *) fail "models: unknown master $master" ;;
    esac
done < "$work/sim/masters.txt"
(( ${#cells[@]} > 0 )) || fail "models: no standard cells in the netlists"

{
    for lib in "${libs[@]}"; do
        echo "read_liberty -ignore_miss_func $lib"
    done
    echo "select ${cells[*]}"
    echo "write_verilog -selected -noattr $work/sim/models.v"
} > "$work/sim/models.ys"
TMPDIR=/tmp timeout 600 yosys -q -s "$work/sim/models.ys" > "$work/sim/models.log" 2>&1 \
    || fail "models: yosys failed, see $work/sim/models.log"
for master in "${cells[@]}"; do
    grep -q "^module $master(" "$work/sim/models.v" || fail "models: no Liberty model for $master"
done

sequential=$platform/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v
[[ -f $sequential ]] || fail "platform file $sequential is missing"
awk '/^primitive altos_latch \(/ {on = 1} on {print} on && /^endprimitive/ {exit}' "$sequential" \
    > "$work/sim/gates.v"
for master in "${gates[@]}"; do
    regular=${master%_*}_R
    awk -v from="$regular" -v to="$master" \
        '$1 == "module" && $2 == from {on = 1; sub(from, to)} on {print} on && /^endmodule/ {exit}' \
        "$sequential" >> "$work/sim/gates.v"
    grep -q "^module $master " "$work/sim/gates.v" || fail "models: no model for $master"
done

# ----------------------------------------------------------------------
# Builds
# ----------------------------------------------------------------------

# The testbench runs on the RTL and records every pin of the design. The
# netlists then replay the record, because the simulator fails on the
# testbench's forks once a gate-level top is traced (V3Localize internal
# error). Each build is kept while its sources are unchanged, and its
# code is compiled without optimization, which halves the build.
build() {
    local name=$1 top=$2 trace=$3
    shift 3
    local stamp
    stamp=$(cat "$@" | md5sum | cut -d' ' -f1)
    if [[ -x $work/sim/$name/$name && $(cat "$work/sim/$name.stamp" 2>/dev/null) == "$stamp" ]]; then
        return
    fi
    rm -rf "$work/sim/$name" "$work/sim/$name.stamp"
    timeout 5400 verilator --binary --timing $trace --top-module $top \
        --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
        -j $threads --build-jobs $threads --threads 1 \
        --MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
        --Mdir "$work/sim/$name" -o $name "$@" \
        > "$work/sim/$name.log" 2>&1 || fail "build: verilator failed, see $work/sim/$name.log"
    echo "$stamp" > "$work/sim/$name.stamp"
}

mapfile -t rtl < <(python3 -c '
import json, sys
for name in json.load(open(sys.argv[1] + "/design.json"))["files"]:
    print(sys.argv[1] + "/" + name)
' "$root")
(( ${#rtl[@]} > 0 )) || fail "no RTL files listed in design.json"
build record power_tb "" "$root/tests/power_tb.sv" "$root/tb/kenton_hre_tb.sv" "${rtl[@]}" \
    "$sequential" "$platform/verilog/fakeram7_256x32.v" "$platform/verilog/fakeram_256x64.v"
build replay power_replay_tb --trace "$root/tests/power_replay_tb.sv" \
    "$work/sim/kenton_hre.v" "$work/sim/hre_port.v" "$work/sim/models.v" "$work/sim/gates.v" \
    "$platform/verilog/fakeram7_256x32.v" "$platform/verilog/fakeram_256x64.v"

# ----------------------------------------------------------------------
# Workload run and windows
# ----------------------------------------------------------------------

(cd "$root" && timeout 3600 "$work/sim/record/record" +verilator+quiet +test=workload \
    +power_record="$work/workload.rec") > "$work/workload.log" 2>&1 \
    || fail "workload: the RTL run failed, see $work/workload.log"
grep -qx 'BENCH PASS' "$work/workload.log" || fail "workload: no BENCH PASS in $work/workload.log"

figure() {
    local value
    value=$(awk -v key="$1" '$1 == "FIGURE" && $2 == key {print $3}' "$work/workload.log")
    [[ $value =~ ^[0-9]+(\.[0-9]+)?$ ]] && echo "$value"
}
busy_start=$(figure busy_start_ns) || fail "workload: FIGURE busy_start_ns not found"
busy_end=$(figure busy_end_ns) || fail "workload: FIGURE busy_end_ns not found"
idle_start=$(figure idle_start_ns) || fail "workload: FIGURE idle_start_ns not found"
idle_end=$(figure idle_end_ns) || fail "workload: FIGURE idle_end_ns not found"

# Windows are whole cycles of the testbench's 1 ns clock within the
# figures
window() {
    python3 -c 'import math, sys; print(math.ceil(float(sys.argv[1])), math.floor(float(sys.argv[2])))' "$1" "$2"
}
read -r busy_from busy_to < <(window "$busy_start" "$busy_end")
read -r idle_from idle_to < <(window "$idle_start" "$idle_end")
(( busy_to > busy_from && idle_to > idle_from )) || fail "workload: empty window"

# Each replay must reproduce every output of the record up to its window
# end. Renamed cells and nets get their names back in the dump.
dump() {
    local phase=$1 from=$2 to=$3
    timeout 3600 "$work/sim/replay/replay" +verilator+quiet +power_record="$work/workload.rec" \
        +power_vcd="$work/$phase.raw.vcd" +power_from_ns=$from +power_to_ns=$to \
        > "$work/$phase.log" 2>&1 || fail "$phase: the netlist replay failed, see $work/$phase.log"
    grep -qx 'REPLAY PASS' "$work/$phase.log" || fail "$phase: no REPLAY PASS in $work/$phase.log"
    [[ -s $work/$phase.raw.vcd ]] || fail "$phase: the dump is empty"
    awk 'header && / pwr_/ {gsub(/ pwr_/, " _")} /^\$enddefinitions/ {header = 0} {print}' header=1 \
        "$work/$phase.raw.vcd" > "$work/$phase.vcd"
    rm "$work/$phase.raw.vcd"
    awk '/^\$enddefinitions/ {exit} /\$var real / {found = 1} END {exit !found}' "$work/$phase.vcd" \
        && fail "$phase: the dump holds real variables, which the VCD reader cannot parse"
    return 0
}
dump busy $busy_from $busy_to
dump idle $idle_from $idle_to

# ----------------------------------------------------------------------
# Power of each instance
# ----------------------------------------------------------------------

instance_power() {
    local name=$1 design=$2 top=$3 sdc=$4 scope=$5 extra_libs=$6 extra_lefs=$7 input_nets=$8
    local spef=${design%.*}.spef
    [[ -f $spef ]] || spef=
    POWER_NAME=$name POWER_DESIGN=$design POWER_TOP=$top POWER_SDC=$sdc \
    POWER_LIBS="${libs[*]} $extra_libs" POWER_LEFS="${lefs[*]} $extra_lefs" \
    POWER_SPEF=$spef POWER_RC=$platform/setRC.tcl POWER_SCOPE=$scope POWER_INPUT_NETS=$input_nets \
    POWER_PHASES="busy $work/busy.vcd idle $work/idle.vcd" \
        timeout 3600 openroad -exit -no_init -threads 1 "$root/scripts/power_report.tcl" \
        > "$work/power_$name.log" 2>&1
}

# Nine sessions, at most four at a time
names=(kenton_hre u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7)
running=()
finish() {
    wait "${running[0]%:*}" || fail "power: openroad failed, see $work/power_${running[0]#*:}.log"
    running=("${running[@]:1}")
}
for name in "${names[@]}"; do
    if [[ $name == kenton_hre ]]; then
        instance_power $name "$top_design" kenton_hre "$root/constraints/kenton_hre.sdc" \
            power_replay_tb/dut "${srams[*]}" "$port_lef" 0 &
    else
        instance_power $name "$port_design" hre_port "$root/constraints/hre_port.sdc" \
            power_replay_tb/dut/$name "" "" 1 &
    fi
    running+=("$!:$name")
    (( ${#running[@]} < threads )) || finish
done
while (( ${#running[@]} )); do
    finish
done

# ----------------------------------------------------------------------
# Totals
# ----------------------------------------------------------------------

python3 "$root/scripts/power_summary.py" --work "$work" --limit $limit_pct \
    --annotated-min $annotated_min_pct --windows $busy_from $busy_to $idle_from $idle_to "${names[@]}" \
    | tee "$work/summary.txt"
