# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions, run R09](runs/images/kenton_hre_6_final_small.png)

The design is **not signed off**. This commit holds most of the first full pass:
designed clock trees and scan chains at both levels, the partition routed, written to
GDS and through its full sign-off run, which fails only on one hold path of 4.8 ps
(listed in `signoff/pending`), and the top routed to GDS with all eight partitions
(R09). The top's sign-off run (R10) passes routing, power and the static IR drop with the
bump model, and fails timing on die-crossing paths and at the partition inputs.

## Targets and results

The figures below come from the runs named in the last column, at the commit that lands
this file. Partition timing comes from its full sign-off run (R08, `make signoff-port`)
on the routed database of R07: slow corner for setup, fast corner for hold, 5% derates
and the specification's uncertainty. Top figures marked R09 come from the flow's own
final report of the routed top, and those marked R10 and R11 from the top's sign-off
run and the flat timing run. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +7.8 ps worst slack, modes func and shift | R08 |
| Hold, partition, fast corner | >= 0 | -4.8 ps on one input path (`ft_in[512]`), 12,618 of 12,619 endpoints met | R08 |
| Core clock, top, setup | 1.0 GHz | -88.3 ps, TNS -36.9 ns, routed, flow's report (read-data OR bus, event counters and `pipe_clk_en` across the die) | R09 |
| Hold, top, fast corner | >= 0 | -11.6 ps, TNS -40.3 ps, routed, flow's report | R09 |
| Line rate, sustained workload | 100% | 100% | bench run `workload` |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency` |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency` |
| Partition utilization | 47% | 47.01% at the floorplan | `make utilization` |
| SLVT share | at most 32% | 14.7% (routed partition) | R07 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels` |
| Die aspect ratio | about 2:1 | 564.084 x 298.080 um, 1.89 | `make channels` |
| Routed partition | DRC and LVS clean | 0 router violations, DRC and LVS passed in sign-off | R07, R08 |
| Full sign-off run, partition | SIGNOFF PASS | FAIL: 27 checks passed, slack failed on the one pending hold path | R08 |
| Static IR drop, partition | 1.0% | 0.36% (2.5 mV), fed over its M6 pins | R08 |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93% and 95% | `make function` |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 93% and 80% | `make function` |
| Coverage, lines and branches | 90% | partition 99.6% and 98.8%, top 99.8% and 98.6% | `make function` |
| Four-state simulation: no control output unknown after reset | none | none | `make fourstate` |
| Scan shift, every chain | 4 chains of about 1,400 per partition, top's no longer | 1,528 or 1,529 in each of 4 partition chains; top 964, 965 and 128; all 35 chains shifted with the routed partition netlist in the placed top | `make scan-shift`, `make scan-shift-top` |
| Idle-to-full standard-cell power ratio, workload phases, typical corner | at most 15% | 3.79% (11.7 of 308.0 mW): routed partitions with extracted wires, top after its clock tree with estimated wires | `make power` |
| Static IR drop, top, bump model | 2.0% (3% with the partition's share) | 1.33% VDD, 1.50% VSS | R10 |
| Sign-off run, top (without DRC, bench and gatesim) | SIGNOFF PASS | routing, power, IR, grid, equiv passed; slack, electrical, crossings, macros and LVS (24 shorts) failed, each pending | R10 |
| Flat timing across both levels, mode func | met | setup -496.0 ps (slow), hold -185.2 ps (fast), partition-to-partition skew -88 to -232 ps | R11 |

## Status

Closed:
- Specification, interface specification and design review (`doc/`), with the clock
  tree structure, the die as built and the bus plan of every port.
- Reference model, vectors and the self-checking testbench, written from the
  specification.
- Full-size RTL of both levels at HEADER_LANES = 2. The table response of the partition
  is registered (a change that the top's clock tree trial called for, R06).
- Designed clock trees at both levels (R05, R06): every clock gate in a root cluster at
  the clock pin, one tree per branch, branches balanced to 24 ps in the partition, and
  the top balanced against the partition's latency from its slow view.
- Scan chains at both levels and a shift simulation through all 35 chains of the top,
  run with the routed partition netlist in every instance.
- Partition routed, filled and written to GDS, with its hand-off views
  (`make port-views`: GDS, LEF, Liberty for each corner, netlist, SPEF and SDC), and its
  full sign-off run (R08).
- Project checks for SLVT share, utilization, channels, latency on every port, flat
  timing and skew at partition-to-partition paths, and the idle-to-full power ratio,
  each shown failing on a bad input.

Open (each miss of a sign-off run is listed in `signoff/pending`):
- The top: routed, filled and written to GDS (R09). Its sign-off run without DRC, bench
  and gatesim (R10) fails slack (setup -440 ps, hold -178 ps), slew on long top nets,
  the partition LEF comparison, the constant route bit's crossing and LVS (24 shorts in
  the merged GDS, not yet read); each is pending.
  The top's DRC was not judged. Flat timing of both levels (R11) shows why: the eight
  partition clock pins are not balanced against each other, so the south partitions
  are clocked up to 230 ps before the north ones that feed them.
- Top setup: the read-data OR bus and the event counters cross the die in one cycle.
  The partition decodes `evt_status` after its output registers (arc 540 to 590 ps), so
  registering it at the partition pin is the next RTL change, and the RTL is not frozen.
- Partition hold: one input path, 4.8 ps, to be mended by a delay cell in an ECO on the
  routed database. No ECO stage has landed: a first trial placed six delay cells, but
  its incremental detailed routing re-routed the whole block and was stopped.
- Surviving mutants: partition 14, 18, 96, 98, 101, 108 (108 is the reset term of the
  registered `tbl_err`); top 18, 27, 97.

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
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-views` | The partition to a stage |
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
