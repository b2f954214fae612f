#!/usr/bin/env python3
# ----------------------------------------------------------------------
# power_summary.py
# Idle to full-load ratio from the power logs
# ----------------------------------------------------------------------

import argparse
import os
import re
import sys

RESULT = re.compile(
    r"POWER_RESULT (\S+) (busy|idle) total_w (\S+) internal_w (\S+) switching_w (\S+) "
    r"leakage_w (\S+) inputs_w (\S+) annotated_pct (\S+) gated_pins (\d+) gated_vcd (\d+)$")
CELLS = re.compile(r"POWER_INFO (\S+) cells (\d+) macros (\d+) physical (\d+) clock_gates (\d+) "
                   r"clock_tree_cells (\d+)$")
WIRES = re.compile(r"POWER_INFO (\S+) wires (.+)$")
PRE_TREE = re.compile(r"POWER_INFO (\S+) pre-tree clock transition (\d+) ps on (\d+) pins$")
GATE = re.compile(r"POWER_GATE (\S+) (busy|idle) (\S+) (\S+)$")
READ = re.compile(r"Annotated (\d+) pin activities\.$")

parser = argparse.ArgumentParser()
parser.add_argument("--work", required=True)
parser.add_argument("--limit", type=float, required=True)
parser.add_argument("--annotated-min", type=float, required=True)
parser.add_argument("--windows", nargs=4, type=int, required=True)
parser.add_argument("names", nargs="+")
args = parser.parse_args()

problems = []
levels = {}
for name in args.names:
    log = os.path.join(args.work, f"power_{name}.log")
    level = {"results": {}, "cells": None, "wires": None, "gates": {"busy": [], "idle": []}}
    try:
        lines = open(log).read().splitlines()
    except OSError:
        problems.append(f"{name}: no log {log}")
        continue
    counts = [int(m.group(1)) for m in map(READ.match, lines) if m]
    # The second file must annotate the same pins, so that no activity
    # of the first one is left behind
    if len(counts) != 2 or counts[0] != counts[1] or counts[0] == 0:
        problems.append(f"{name}: VCD annotations {counts}, two equal counts expected")
    for line in lines:
        if line.startswith("POWER_ERROR"):
            problems.append(line[len("POWER_ERROR "):])
            continue
        if not line.startswith(("POWER_RESULT", "POWER_INFO", "POWER_GATE")):
            continue
        match = (RESULT.match(line) or CELLS.match(line) or WIRES.match(line)
                 or PRE_TREE.match(line) or GATE.match(line))
        if match is None or match.group(1) != name:
            problems.append(f"{name}: unparsed line '{line}'")
        elif match.re is RESULT:
            level["results"][match.group(2)] = match
        elif match.re is CELLS:
            level["cells"] = match
        elif match.re is WIRES:
            level["wires"] = match.group(2)
        elif match.re is GATE:
            level["gates"][match.group(2)].append(float(match.group(4)))
    if set(level["results"]) != {"busy", "idle"} or level["cells"] is None or level["wires"] is None:
        problems.append(f"{name}: report incomplete, see {log}")
        continue
    for phase, match in level["results"].items():
        share = float(match.group(8))
        if share < args.annotated_min:
            problems.append(f"{name} {phase}: {share:.2f}% of standard-cell pins annotated, "
                            f"below {args.annotated_min:g}%")
        if match.group(9) != match.group(10):
            problems.append(f"{name} {phase}: {match.group(10)} of {match.group(9)} "
                            "gated clock pins annotated")
    levels[name] = level

# Table
busy_from, busy_to, idle_from, idle_to = args.windows
print(f"Windows at the typical corner: busy {busy_from} to {busy_to} ns, idle {idle_from} to {idle_to} ns")
print(f"{'Instance':<11} {'Cells':>7} {'Gates':>5} {'Tree':>5} {'Wires':<19} {'Busy mW':>9} "
      f"{'Idle mW':>9} {'Idle %':>7} {'Gate max':>8} {'Annotated %':>11}")
totals = {"busy": 0.0, "idle": 0.0}
pre_tree = []
for name, level in levels.items():
    busy = float(level["results"]["busy"].group(3))
    idle = float(level["results"]["idle"].group(3))
    totals["busy"] += busy
    totals["idle"] += idle
    cells = level["cells"]
    if int(cells.group(6)) == 0:
        pre_tree.append(name)
    gate_max = max(level["gates"]["idle"], default=0.0)
    share = min(float(m.group(8)) for m in level["results"].values())
    ratio = f"{100 * idle / busy:7.2f}" if busy > 0 else "      -"
    print(f"{name:<11} {cells.group(2):>7} {cells.group(5):>5} {cells.group(6):>5} {level['wires']:<19} "
          f"{busy * 1e3:9.3f} {idle * 1e3:9.3f} {ratio} {gate_max:8.3f} {share:11.2f}")
print("Gate max is the largest share of idle cycles in which a clock gate of the instance is open.")

if problems or len(levels) != len(args.names) or totals["busy"] <= 0:
    for problem in problems:
        print(f"POWER FAIL {problem}")
    print("POWER FAIL no ratio, the reports are incomplete")
    sys.exit(1)

ratio = 100 * totals["idle"] / totals["busy"]
note = f" (pre-tree estimate: no clock tree in {', '.join(pre_tree)})" if pre_tree else ""
print(f"FIGURE power_busy_mw {totals['busy'] * 1e3:.3f}")
print(f"FIGURE power_idle_mw {totals['idle'] * 1e3:.3f}")
print(f"FIGURE power_idle_ratio_pct {ratio:.2f}")
verdict = "PASS" if ratio <= args.limit else "FAIL"
print(f"POWER {verdict} idle {ratio:.2f}% of full load, limit {args.limit:g}%{note}")
sys.exit(0 if verdict == "PASS" else 1)
