# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions, run R12](runs/images/kenton_hre_6_final_small.png)

The design is **not signed off**. The partition `hre_port` is signed off: its whole
sign-off run on its routed database after the hold ECO ends `SIGNOFF PASS` with 29
checks passed (R14). The top `kenton_hre` is routed and written to GDS with all eight
partitions (R12), and its whole sign-off run passes 25 checks, DRC, LVS, IR drop and
the partition's level among them, and ends `SIGNOFF OPEN`: slack, slew, crossings and
unconstrained endpoints miss, each listed in `signoff/pending`. The RTL is not yet frozen.

## Targets and results

The figures below come from the runs named in the last column, at the commit that lands
this file. Partition figures come from its whole sign-off run (`make signoff-port`) on
the routed database after its hold ECO (R14). Top figures come from the top's whole
sign-off run on the routed top of R12 (`make signoff-top`), and flat figures from
`make flat` on both runs' netlists and parasitics (R15). Slow corner for setup, fast
corner for hold, 5% derates and the specification's uncertainty. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +7.8 ps worst slack, modes func and shift | R14 |
| Hold, partition, fast corner | >= 0 | +5.5 ps | R14 |
| Full sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | R14 |
| Static IR drop, partition | 1.0% | 0.36% (2.5 mV), fed over its M6 pins | R14 |
| Core clock, top, setup | 1.0 GHz | -425 ps, 222 endpoints (read-data OR bus and table broadcast across the die) | R12 |
| Hold, top | >= 0 | -162 ps at the fast corner (4,185 endpoints), -96 ps at the slow corner, on partition inputs from the receive pins | R12 |
| Full sign-off run, top | SIGNOFF PASS | SIGNOFF OPEN: 25 checks passed; open (pending): slack, electrical, crossings, constrained | R12 |
| Static IR drop, top, bump model | 2.0% (3% with the partition's share) | 1.50% (10.5 mV), fed at 360 bump points a rail | R12 |
| Flat timing across both levels | met | mode func: setup -416.8 ps (slow), hold -140.0 ps (fast); mode shift: setup +5.5 ps (slow), hold -166.2 ps (fast); north-to-south partition skew -67 to -193 ps | R15 |
| Line rate, sustained workload | 100% | 100% | bench run `workload` |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency` |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency` |
| Partition utilization | 47% | 47.01% at the floorplan (51.84% routed) | `make utilization` |
| SLVT share | at most 32% | 16.0% in the partition, 15.5% over the whole design | `make slvt` on R14 and R12 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels` |
| Die aspect ratio | about 2:1 | 564.084 x 298.080 um, 1.89 | `make channels` |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 97% and 85% | R14 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93% and 95% | R12 |
| Coverage, lines and branches | 90% | partition 99.6% and 98.8%, top 99.8% and 98.6% | R14, R12 |
| Four-state simulation: no control output unknown after reset | none | none | `make fourstate` |
| Scan shift, every chain | 4 chains of about 1,400 per partition, top's no longer | 1,528 or 1,529 in each of 4 partition chains; top 964, 965 and 128; all 35 chains shifted through the routed top (R12) with the routed partition (R14) in every instance | `make scan-shift-top` |
| Idle-to-full standard-cell power ratio, workload phases, typical corner | at most 15% | 3.95% (12.1 of 307.6 mW), routed partitions and routed top with extracted wires | `make power` on R12 and R14 |

## Status

The RTL is not frozen. Its last change (commit `38dbbde`) registered the partition's
table response, which the top's clock-tree trial called for (R06). The top's sign-off
run (R12) still misses on paths that cross the die in one cycle: the read-data OR bus
(-425 ps), the table broadcast (-220 ps) and the event lines into the per-port counters
(-161 ps). Each has a placement remedy that has not been tried on a routed top, and
each also has an RTL one (a station register on the table buses, `evt_status`
registered at the partition pin), so the freeze waits for the next top run.

Closed:
- Specification, interface specification and design review (`doc/`), with the clock
  tree structure, the die as built and the bus plan of every port.
- Reference model, vectors and the self-checking testbench, written from the
  specification.
- Full-size RTL of both levels at HEADER_LANES = 2.
- Designed clock trees at both levels: every clock gate in a root cluster at the clock
  pin and branches balanced in the partition (R05), and at the top a designed tree for
  the eight partition clock pins, trimmed to 8 ps at the tree stage (R12).
- Scan chains at both levels and a shift simulation through all 35 chains of the routed
  top with the routed partition in every instance.
- Partition routed, filled and written to GDS, its hold ECO (`make port-eco`, R14) and
  its hand-off views (`make port-views`: GDS, LEF, Liberty for each corner, netlist,
  SPEF and SDC). Its whole sign-off run ends `SIGNOFF PASS` (R14).
- Top routed, filled and written to GDS with all eight partitions (R12), LVS and DRC
  clean in its whole sign-off run.
- Flat timing of both levels in every mode at both corners (R15), and project checks
  for SLVT share, utilization, channels, latency on every port, skew at
  partition-to-partition paths and the idle-to-full power ratio, each shown failing on
  a bad input.

Open (each miss of the top's sign-off run is listed in `signoff/pending`):
- RTL freeze, which waits for the next top run (above).
- Top timing (R12): setup -425 ps on the read-data OR bus, the table broadcast and the
  event lines, which cross the die in one cycle with 840 ps of clock latency at each
  end; hold -162 ps on the partition inputs fed from the receive pins, which the flow's
  own report put at -22.7 ps; slew over the limit on 97 to 109 pins of long top nets. The routed tree
  leaves the south partitions 67 to 193 ps ahead of the north ones (R15), because the
  router took every north pin's wire round its partition. A trial that climbs in the
  column channels, delays the top's clock gate ahead of the gate and holds the idle
  detectors at their pins (R13) cured the gate and `pipe_clk_en` paths at the tree
  stage, but its idle regions overfilled the north strip (554 overflow), so it is not
  in the committed flow.
- The constant route bit `core_route[10]` has no arc in the partition's view, which
  leaves 8 top endpoints unconstrained and 8 crossings unlisted (pending).
- `make signoff` has not run end to end from a clean checkout; its stages ran one at a
  time in this pass.
- Surviving mutants: partition 18, 98, 101 and 108, top 18, 27 and 97. No test from the
  pins within the specification was found for them: the reset terms 18 (partition) and
  18 (top) are hidden by the resets that follow them, 98 shows only with a reset pulse
  shorter than the specification's two cycles, 101 is masked by the data qualifier,
  top 27 needs 2^42 events and top 97 is equivalent at the pins. 108 (the reset term
  of the registered `tbl_err`) could be caught by a bench at the partition level, which
  the configuration does not have.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with its asap7
platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test; four-state reset check; testbench, coverage and mutants at both levels; latency on every port; partition flow through placement with the floorplan, SLVT and utilization checks and the scan shift simulation; top synthesis and floorplan with the channel check; early sign-off of both levels; the failing case of every project check |
| `make signoff` | Both levels from a clean checkout to GDS, their full sign-off runs, flat timing, the target checks and the top's scan shift on the final databases |
| `make layout` | Both levels to GDS, and the partition's hand-off views |
| `make signoff-port`, `make signoff-top` | The full sign-off run of one level |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-eco`, `port-views` | The partition to a stage; `port-eco` is the hold ECO on the routed partition, which the views and the top read |
| `make top-place`, `top-cts`, `top-route`, `top-final` | The top to a stage |
| `make function` | `signoff` testbench, coverage and mutants at both levels |
| `make early` | `signoff --early` at both levels |
| `make fourstate`, `make latency`, `make slvt`, `make utilization`, `make channels` | One project check; each has a `-case` target that must fail |
| `make scan-shift`, `make scan-shift-top` | Shift through every chain of the partition, or of the top with all eight partitions |
| `make flat` | Flat timing of all nine netlists with their SPEFs in sta, every mode at both corners, with skew at partition-to-partition paths |
| `make power`, `make power-case` | Idle-to-full standard-cell power from the workload's two phases, replayed on the netlists of both levels at the typical corner (about 30 minutes, outside the test command) |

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
