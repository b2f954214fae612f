# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Placed top level, run R04](runs/images/kenton_hre_3_place_small.png)

The design is **not signed off**. It has reached a placed partition and a placed top
level (runs R02 and R04); clock trees, routing, GDS and the full sign-off run are the
next work.

## Targets and results

The figures below come from the runs named in the last column, at the commit that lands
this file unless another commit is named. Timing figures are at the slow corner with
5% derates and the specification's uncertainty, on placed databases with estimated
parasitics and an ideal clock, so they are trial figures, not sign-off figures. Figures
that rest on the SRAMs' typical-only views are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, slow corner | 1.0 GHz, WNS no worse than -50 ps at placement | +31.2 ps | R02 |
| Core clock, top, slow corner | 1.0 GHz | -90.3 ps, TNS -159 ps (`scan_en` into the partitions) | R04 |
| Hold, fast corner, top (ideal clock) | >= 0 | -0.0 ps | R04 |
| Line rate, sustained workload | 100% | 100% | bench run `workload` |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles | bench run `workload` |
| Latency spread over ports | 0 | 0 | bench run `workload` |
| Partition utilization | 47% | 47.1% floorplan, 48.1% placed | R02 |
| SLVT share | at most 32% | 17.3% (partition, placed) | R02 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | R04 |
| Die aspect ratio | about 2:1 | 563.3 x 297.5 um | R04 |
| Placed size | about 218,000 cells, 48 SRAMs | 272,037 cells (8 x 31,298 + 21,653, taps included), 48 SRAMs; the specification corrects the plan | R01, R02, R04 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93% and 95% | `make function` |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 93% and 85% | `make function` |
| Coverage, partition | 90% of lines and branches | 99.6% and 98.8% | `make function` |
| Early sign-off, partition (`signoff --early` on the placed database) | PASS | PARTIAL, every check passed | `make early-port` |
| Early sign-off, top (`signoff --early` on the synthesized netlist) | PASS | PARTIAL, `constrained` open (one pending row) | `make early-top` |
| Four-state simulation: no control output unknown after reset | none | none of 54, 200 cycles | `make fourstate` |
| Scan shift through every partition chain (placed netlist) | 4 chains of about 1,400 | 4 x 1,520, 3,040 bits each, no error | `make scan-shift` |
| Idle power ratio, static IR drop, flat timing, DRC, LVS | | not run yet | |

## Status

Closed:
- Specification, interface specification and design review (`doc/`).
- Reference model and its vectors (`model/`, `tb/vectors/`), and the self-checking
  testbench (`tb/`), written from the specification.
- Full-size RTL of both levels at HEADER_LANES = 2 (`rtl/`), chosen at the first
  synthesis (run R01).
- Constraints by mode (`constraints/`), synthesis, floorplan, pins, power grid, scan
  swap and stitch, and placement scripts for both levels (`flow/`).
- Placed partition within 5% of the period (R02), placed top with all eight partitions
  from the partition's abstract (R04).

Open (each is listed in `signoff/pending` or below):
- Clock trees. The stock tree builder failed on the partition (R03): the gated and free
  branches need a designed clock structure.
- Routing, fill, GDS and hand-off views at both levels, and the full `signoff run`.
- Flat timing across both levels, idle-to-full power ratio and static IR drop. The scan
  shift simulation covers the partition's chains; the top's chains are not inserted yet.
- RTL freeze; the die outline is fixed at it.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with its asap7
platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test; four-state reset check and its failing case; testbench, coverage and mutants at both levels; partition flow through placement with its floorplan check, the scan shift simulation and both checks' failing cases; early sign-off runs of both levels |
| `make fourstate`, `make fourstate-case` | Four-state reset check under Icarus, and its failing case |
| `make scan-shift`, `make scan-shift-case` | Shift through every chain of the placed partition, and a cut chain that must fail |
| `make place` | Every placed database and picture, both levels, from a clean checkout |
| `make port-place`, `make top-place` | One level through placement |
| `make function` | `signoff` testbench, coverage and mutants at both levels |
| `make early` | `signoff --early` at both levels |

`build/` holds every result and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and its vectors |
| `model/` | reference model and vector generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | flow settings of each level and the Tcl hooks |
| `scripts/` | project checks |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
