#!/usr/bin/env bash
# ---------------------------------------------------------------------------
# latency.sh: latency of every port in the workload run
# ---------------------------------------------------------------------------
#
# Usage: scripts/latency.sh WORK       build and run the testbench, then check its log
#        scripts/latency.sh --log LOG  check a saved log only

set -euo pipefail

flow_home=${FLOW_HOME:-/opt/orfs/flow}
models=$flow_home/platforms/asap7/verilog
ports=8
max_cycles=13
max_spread=0

fail() {
  echo "latency: $*" >&2
  echo "LATENCY FAIL"
  exit 1
}

[[ $# == 1 && $1 != --log || $# == 2 && $1 == --log ]] || fail "usage: latency.sh WORK | latency.sh --log LOG"

# ---------------------------------------------------------------------------
# Workload run
# ---------------------------------------------------------------------------

if [[ $1 != --log ]]; then
  work=$1
  log=$work/workload.log

  for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "$tool not found"
  done
  [[ -f design.json ]] || fail "design.json not found, run from the repository root"
  for model in fakeram7_256x32.v fakeram_256x64.v; do
    [[ -f $models/$model ]] || fail "$models/$model not found"
  done

  # RTL and bench as design.json lists them
  mapfile -t sources < <(python3 -c '
import json
design = json.load(open("design.json"))
for name in design["files"] + design["bench"]["files"]:
    print(name)
print(design["bench"]["top"])
')
  (( ${#sources[@]} > 2 )) || fail "design.json lists no sources"
  bench_top=${sources[-1]}
  unset 'sources[-1]'
  for source in "${sources[@]}"; do
    [[ -f $source ]] || fail "$source not found"
  done

  mkdir -p "$work/models"
  rm -rf "$work/obj" "$log" "$work/compile.log"

  # SRAM views
  # The kit's SRAM models OR new data into the old word, so they are written to
  # the build folder with a plain write, as the testbench expects a real SRAM.
  for ram in fakeram7_256x32 fakeram_256x64; do
    sed 's/mem\[addr_in\] <= (wd_in) | (mem\[addr_in\]);/mem[addr_in] <= wd_in;/' \
      "$models/$ram.v" >"$work/models/$ram.v"
    cmp -s "$models/$ram.v" "$work/models/$ram.v" && fail "write not corrected in $ram.v"
  done

  # Clock gate view
  # Verilator reads no UDP, so the kit cell's latch is written as an
  # always_latch with the cell's function.
  cat >"$work/models/icg.sv" <<'EOF'
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic enable_latched;
  always_latch
    if (!CLK)
      enable_latched = ENA | SE;
  assign GCLK = CLK & enable_latched;
endmodule
EOF

  # Build
  # The C++ is compiled at -O0, because the run lasts seconds and the
  # optimized build of the whole top takes about five times as long.
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style \
      --timescale 1ns/1ps --top-module "$bench_top" --build-jobs 2 \
      -Mdir "$work/obj" -o workload \
      -MAKEFLAGS OPT_FAST=-O0 -MAKEFLAGS OPT_SLOW=-O0 -MAKEFLAGS OPT_GLOBAL=-O0 \
      "${sources[@]}" "$work/models/fakeram7_256x32.v" "$work/models/fakeram_256x64.v" \
      "$work/models/icg.sv" >"$work/compile.log" 2>&1; then
    tail -n 20 "$work/compile.log" >&2
    fail "build failed, see $work/compile.log"
  fi

  # Run
  status=0
  timeout 300 "$work/obj/workload" +test=workload +period_ns=1.0 >"$log" 2>&1 || status=$?
  (( status == 0 )) || fail "workload run ended with status $status, see $log"
else
  log=$2
fi

# ---------------------------------------------------------------------------
# Log
# ---------------------------------------------------------------------------

[[ -f $log ]] || fail "log $log not found"
grep -q '^BENCH FAIL' "$log" && fail "the workload run failed, see $log"
# Verilator closes the run with its own report, each line led by "- "
[[ $(grep -v '^- ' "$log" | tail -n 1) == "BENCH PASS" ]] || fail "the workload run did not end with BENCH PASS"

low=-1
high=-1
for (( port = 0; port < ports; port++ )); do
  lines=$(grep -c "^LATENCY port $port " "$log" || true)
  (( lines == 1 )) || fail "port $port has $lines latency lines"
  line=$(grep "^LATENCY port $port " "$log")
  [[ $line =~ ^LATENCY\ port\ $port\ min\ ([0-9]+)\ max\ ([0-9]+)$ ]] || fail "unparsed line: $line"
  port_min=${BASH_REMATCH[1]}
  port_max=${BASH_REMATCH[2]}

  # A port without traffic keeps the bench's start values
  (( port_min > 0 && port_max >= port_min && port_max < 1000 )) || fail "port $port measured no flit ($line)"
  printf 'port %d  latency %2d to %2d cycles\n' "$port" "$port_min" "$port_max"
  (( low < 0 || port_min < low )) && low=$port_min
  (( port_max > high )) && high=$port_max
done
(( $(grep -c '^LATENCY ' "$log") == ports )) || fail "latency lines for ports other than 0 to $(( ports - 1 ))"

failures=0
if (( high > max_cycles )); then
  echo "latency $high cycles exceeds the specification's $max_cycles"
  failures=$(( failures + 1 ))
fi
if (( high - low > max_spread )); then
  echo "latency ranges from $low to $high cycles over the ports, the specification allows a spread of $max_spread"
  failures=$(( failures + 1 ))
fi
echo "latency $low to $high cycles over $ports ports (limit $max_cycles, spread $max_spread)"
if (( failures )); then
  echo "LATENCY FAIL"
  exit 1
fi
echo "LATENCY PASS"
