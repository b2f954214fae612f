# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions, run R20](runs/images/kenton_hre_6_final_r20.png)

The design is **not signed off**. The partition `hre_port` is signed off: its whole
sign-off run on its routed database after the hold ECO ends `SIGNOFF PASS` (R14, and
again from a clean checkout in R18 and in R20's build folder). The top `kenton_hre` is
routed with 0 DRT violations and written to GDS with all eight partitions on the frozen
RTL (R20). Its whole sign-off run passes LVS, IR drop and every clock check; setup,
hold, slew, DRC (2 markers from the climbs' wide rule), crossings and unconstrained
endpoints miss, each listed in `signoff/pending`, and the run ends `SIGNOFF OPEN`
(R20). `make signoff` has run from a clean checkout to its end (R18, commit
`5382553`); the flow at this commit differs from R18's in the top's clock tree and
repair margins (R19, R20). The RTL is frozen at commit `e77faf3` (see Status).

## Targets and results

The figures below come from the runs named in the last column. Partition figures come
from its whole sign-off run on the routed database after its hold ECO (R14), made again
from a clean checkout in R18 with the same slacks and IR drop. Top figures come from the
top's whole sign-off run on the routed top of R20 (commit `210c478`, the frozen RTL);
flat timing, scan shift, SLVT share, channels and power come from `make signoff` on a
clean checkout of `5382553` (R18, whose top flow lacks R19's and R20's clock-tree
changes). Slow corner for setup, fast corner for hold, 5% derates and the
specification's uncertainty. Figures that rest on the SRAMs' typical-only views are
estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +7.8 ps worst slack, modes func and shift | R14 |
| Hold, partition, fast corner | >= 0 | +5.5 ps | R14 |
| Full sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | R18 (clean checkout), R20's build folder |
| Static IR drop, partition | 1.0% | 0.36% (2.5 mV), fed over its M6 pins | R14 |
| Core clock, top, setup | 1.0 GHz | -130.9 ps, 66 endpoints, 2.16 ns in all (the table stations' read data into the table master, and the broadcast back); R18: -130.5 ps, 121 endpoints, 5.70 ns | R20 |
| Hold, top | >= 0 | -36.0 ps at the fast corner (1,114 endpoints, receive inputs into the west columns' north partitions), -9.8 ps at the typical corner (38), met at the slow corner | R20 |
| Full sign-off run, top | SIGNOFF PASS | SIGNOFF OPEN: 24 checks passed, clocks, LVS and IR among them; open (pending): slack, electrical, drc (2 markers of M4.W.3 on the east climb's wide rule), crossings, constrained. A first run on the same database ended FAIL through stale pending rows and a partition report replaced during the run (R20 record) | R20, with `--record` |
| Static IR drop, top, bump model | 2.0% (3% with the partition's share) | VDD 1.33%, VSS 1.50%; R18: VDD 1.33%, VSS 1.49%, with the south strip's rail mended by the grid halo (R17: VSS 23.6%) | R20 |
| Flat timing across both levels | met | mode func: setup -154.6 ps (slow), hold -63.7 ps (fast), -38.0 ps (slow); mode shift: setup +20.9 ps, hold +9.4 ps (slow), hold -54.8 ps (fast); partition-to-partition skew 39 to 80 ps (bar 30 ps) | R18, `make flat` |
| Line rate, sustained workload | 100% | 100% | bench run `workload` |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency` |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency` |
| Partition utilization | 47% | 47.01% at the floorplan (51.84% routed) | `make utilization` |
| SLVT share | at most 32% | 16.0% in the partition, 7.7% in the top's own cells, 15.2% over the whole design | `make slvt` on R18 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels` on R18 |
| Die aspect ratio | about 2:1 | 564.084 x 298.080 um, 1.89 | `make channels` |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 97% and 85% | R14, and `make function-port` at `e77faf3` |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93.3% and 95% | R17, R18, R20 |
| Coverage, lines and branches | 90% | partition 99.6% and 98.8%, top 99.8% and 98.7% | R14, R17 |
| Four-state simulation: no control output unknown after reset | none | none | `make fourstate` at `e77faf3` |
| Scan shift, every chain | 4 chains of about 1,400 per partition, top's no longer | 1,528 or 1,529 in each of 4 partition chains; top 1,400, 1,401 and 128; all 35 chains shifted through the routed top with the routed partition in every instance, 0 errors | `make scan-shift-top` on R18 |
| Idle-to-full standard-cell power ratio, workload phases, typical corner | at most 15% | 4.87% (15.1 of 310.5 mW), routed partitions and routed top with extracted wires; R12 read 3.95% before the stations | `make power` on R18 |

## Status

**RTL freeze: commit `e77faf3`.** The RTL of both levels is frozen there, and the die
outline with it (564.084 x 298.080 um, two rows of four, channels of 2.04 and 11.976 um,
partitions at 47.01% utilization). Its last changes were made for R17, each for a
failing report: a table station beside each partition's control pins (R12: read-data OR
bus -425 ps, table broadcast -220 ps), the event wires registered before the counters
(R12: -161 ps) and each south-row idle detector fed from the feedthrough valid in the
row channel (R16: -351.6 ps at global routing); then each station's field registers
made distinct, because synthesis had merged the eight stations into one (R17, first
attempt). The misses left lie in the top's clock tree, routing and repair (below).
Grouping the read-data OR tree by row, one remedy for the stations' paths (R19), would
change the RTL and end the freeze; it has not been made.

Closed:
- Specification, interface specification and design review (`doc/`), with the clock
  tree structure, the die as built, the table stations and the bus plan of every port.
- Reference model, vectors and the self-checking testbench, written from the
  specification.
- Full-size RTL of both levels at HEADER_LANES = 2, frozen at `e77faf3`.
- Designed clock trees at both levels: every clock gate in a root cluster at the clock
  pin and branches balanced in the partition (R05); at the top a designed tree for the
  eight partition clock pins that climbs in the column channels, and from R19 the top's
  registers outside the east column on regional branches of that tree, one for each
  column and band. R20's sign-off passes every clock check, port skew and clock slew
  among them (R18: port skew 136 ps, clock slew 217 ps).
- Scan chains at both levels (top chains of 1,400, 1,401 and 128) and a shift simulation
  through all 35 chains of the routed top with the routed partition in every instance
  (R18).
- Partition routed, filled and written to GDS, its hold ECO (`make port-eco`, R14) and
  its hand-off views (`make port-views`: GDS, LEF, Liberty for each corner, netlist,
  SPEF and SDC). Its whole sign-off run ends `SIGNOFF PASS` (R14, R18).
- Top routed with 0 DRT violations, filled and written to GDS with all eight partitions
  on the frozen RTL (R17, R18, R19, R20). IR drop within its limit since R18.
- `make signoff` from a clean checkout, run to its end at `5382553` (R18, second run,
  on an empty build folder): the partition ends `SIGNOFF PASS` (29 checks), the top
  `SIGNOFF OPEN` with 25 checks passed and every miss pending, and every project check
  ran (flat timing fails, as listed). The flow at this commit differs from it in the top
  only: regional register branches (R19), a 15% slew and capacitance margin in the
  repairs (R19), and the climbs' wide rule (R20); R19 and R20 ran the top's stages of
  it (`make top-eco`) on R18's partition, not a clean `make signoff`.
- Flat timing of both levels in every mode at both corners, and project checks for SLVT
  share, utilization, channels, latency on every port, skew at partition-to-partition
  paths and the idle-to-full power ratio, each shown failing on a bad input.

Open (each miss of the top's sign-off run is listed in `signoff/pending`):
- Top setup, -130.9 ps at the slow corner (R20, 66 endpoints, 2.16 ns in all; R18:
  121 endpoints, 5.70 ns): the table stations' read data into the table master and the
  table broadcast into the stations. Two causes remain (R19 and R20 records). The climbs
  of the partitions' tree, single 145 um wires in the column channels, where no repeater
  can stand, take on the load of signal wires routed beside them, which the trim at the
  tree stage cannot see: in R19 the east climb read 36.8 fF against 12.6 fF for the west
  one and clocked the east north partitions and stations 77 ps late at the fast corner.
  In R20 the wide, spaced rule held the east climb to 15.8 fF, but the router took the
  west climb down to M3, below the rule (M4 to M7), beside a signal wire (20.2 fF). And
  the read-data OR tree and the table broadcast mix north and south stations in one gate
  or net, so that their wires cross between the north strip and the row channel through
  the column channels, 140 to 190 um with no repeater, 164 to 205 ps each. Next: the
  rule on M2 to M7 at the minimum width, and the broadcast and the OR tree split by row
  as far as the east column.
- Top hold, -36.0 ps at the fast corner (1,114 endpoints) and -9.8 ps at the typical
  corner (38), R20: receive inputs into the west columns' north partitions, whose clock
  pins arrive about 40 ps after the others at the fast corner (the west climb, above).
  The top's hold ECO (`make top-eco`, timed on sign-off's parasitics) has not yet given
  a routed top: in R19 its slew repair read new nets without parasitics and made slews
  up to 1.3 ns; in R20, hold only, its detailed routing stopped with DRT-1231 on a pin of
  a net that it had not touched. It is left out of `make signoff` until it works.
- Top DRC: 2 markers of M4.W.3 (R20) where the east climb meets its north-strip buffer:
  the climb's rule doubles the width, and the deck bars a vertical M4 piece of an even
  multiple of the minimum width. Next run: the rule's width at the minimum.
- Slew over the limit on 84 to 102 top pins (worst 0.545 ns, R20; R18: 137 to 148), on
  the same column-channel crossings.
- The constant route bit `core_route[10]` has no arc in the partition's view, which
  leaves 8 top endpoints unconstrained and 8 crossings unlisted (pending).
- R20's port skew passes at the fast corner by 0.4 ps (49.6 ps against 50 ps, at a
  west north port behind the west climb): the climb fix above is needed to keep it.
- Surviving mutants: partition 18, 98, 101 and 108, top 19, 28 and 97. No test from the
  pins within the specification was found for them: the reset terms 18 (partition) and
  19 (top, the partition's `rewrite_valid`) are hidden by the resets that follow them,
  98 shows only with a reset pulse shorter than the specification's two cycles, 101 is
  masked by the data qualifier, top 28 needs 2^42 events and top 97 is equivalent at
  the pins (the master's fields are stable for two cycles before an access starts). 108
  (the reset term of the registered `tbl_err`) could be caught by a bench at the
  partition level, which the configuration does not have.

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
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | The top to a stage; `top-eco` repairs hold on the routed top with sign-off's parasitics, in the variant `eco` (`top-eco-only` starts from the routed top on hand; sign-off reads it with `-D variant=eco`); it is not part of `make signoff`, since it has not yet given a routed top (R19, R20) |
| `make function` | `signoff` testbench, coverage and mutants at both levels |
| `make early` | `signoff --early` at both levels |
| `make fourstate`, `make latency`, `make slvt`, `make utilization`, `make channels` | One project check; each has a `-case` target that must fail |
| `make scan-shift`, `make scan-shift-top` | Shift through every chain of the partition, or of the top with all eight partitions |
| `make flat` | Flat timing of all nine netlists with their SPEFs in sta, every mode at both corners, with skew at partition-to-partition paths |
| `make views`, `make views-case` | Hand-off views of both levels from their final databases in `build/views` (GDS, abstract LEF, Liberty and SPEF for each corner, netlist, SDC for each mode), read back in OpenROAD at every mode and corner; the case must fail on a top LEF without one pin |
| `make power`, `make power-case` | Idle-to-full standard-cell power from the workload's two phases, replayed on the netlists of both levels at the typical corner (about 30 minutes, outside the test command) |

`build/` holds every result and is never committed.

## Layout

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface specification, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | testbench and its vectors |
| `model/` | reference model and vector generator |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | flow settings of each level and the Tcl hooks |
| `scripts/` | project checks |
| `signoff/` | sign-off configuration, locked limits and pending list |
| `runs/` | run table, run records and layout pictures |
| `tests/cases/` | inputs written for the project's own checks |
