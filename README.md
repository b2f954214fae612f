# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions, run R22](runs/images/kenton_hre_6_final_r22.png)

The design is **not signed off**. Both levels now end `SIGNOFF PASS` in the machine's
`signoff` command: the partition `hre_port` on its routed database after its hold ECO
(R21, 28 checks, and R14, R18 before it), and the top `kenton_hre` with all eight
partitions on R22's routed top after its ECO (R23, 29 checks, recorded). Two things stand
between this and a signed-off design: flat timing of all nine netlists fails in mode func on the
core reset's fan-out into the partitions, one receive hold path and partition-to-partition
skew (below), and the
chain of stages that gave R23 has run piece by piece in a build folder of its own, not
as one `make signoff` from a clean checkout at this commit.

## Targets and results

The figures below come from the runs named in the last column. Partition figures come
from its whole sign-off run on its routed database after its hold ECO, made again with
`--record` in R21's build folder (`SIGNOFF PASS`, 28 checks; the partition's RTL and
flow are R18's). Top figures come from R23, the whole sign-off run of R22's routed top
after its ECO (commit `caa2915`). Slow corner for setup, fast corner for hold, 5%
derates and the specification's uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates. `make signoff` has not run from a clean checkout at
this commit (R18 is the last one, at `5382553`).

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +7.8 ps worst slack, modes func and shift | R21 (partition run), R14, R18 |
| Hold, partition, fast corner | >= 0 | +5.5 ps | R21 (partition run), R14, R18 |
| Full sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed | R21 (partition run, `--record`) |
| Static IR drop, partition | 1.0% | 0.36% (2.5 mV), fed over its M6 pins | R14 |
| Core clock, top, setup | 1.0 GHz | +10.9 ps (core reset into the idle detector of port 2), typical +185.1 ps, fast +283.7 ps; R22 before its ECO: -5.3 ps on one endpoint; R20: -130.9 ps over 66 | R23, R22 |
| Hold, top | >= 0 | +13.9 ps slow, +15.0 ps typical, +7.3 ps fast; R20: -36.0 ps fast | R23 |
| Electrical, top | slew 0.32 ns, capacitance | 0 pins over the slew or capacitance limit (worst 0.284 ns); R20: 84 to 102 pins over | R23 |
| Port skew and clock slew, top | 50 ps, 60 ps | port skew 31.7 ps slow, 12.3 ps typical, 6.4 ps fast (R20: 49.6 ps fast); clock slew 48.3 ps | R23 |
| Full sign-off run, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, record written (R22 before its ECO: 27 passed, setup -5.3 ps on one endpoint) | R23, with `--record` |
| Static IR drop, top, bump model | 2.0% (3% with the partition's share) | VDD 1.31%, VSS 1.48%, with 174.3 mW in the block | R23 |
| DRC, top | 0 markers | 0 markers of 258 rules (R20: 2 of M4.W.3) | R23 |
| Top wires in the column channels | none | 0 in each of the six channels (R20: 208 nets); the crossings run on M7 over the partitions or in the east column | `make channel-wires` on R22's ECO top |
| Flat timing across both levels | met | mode func: setup -20.0 ps at the slow corner (2 endpoints, the core reset from `u_core_reset.release_shift[3]` into `u_port0`'s reset register), hold -15.4 ps at the fast corner (`rx7_valid` into `u_port6`'s feedthrough valid register), partition-to-partition skew 38.8 to 49.1 ps slow and 30.3 to 39.8 ps fast (bar 30 ps); mode shift passes at both corners (skew 21.4 and 17.2 ps). R21: setup -64.5 ps | R23, `make -k flat` |
| Line rate, sustained workload | 100% | 100% | bench run `workload` |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency` |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency` |
| Partition utilization | 47% | 47.01% at the floorplan (51.84% routed) | `make utilization` on R22's build |
| SLVT share | at most 32% | 16.0% in the partition, 6.5% in the top's own cells, 15.1% over the whole design | `make slvt` on R22's ECO top |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels` on R22's ECO top |
| Die area, goal | partition 17,749 um2, top 168,143 um2 | 17,748.6 and 168,142 um2 (564.084 x 298.080 um, aspect 1.89) | sign-off goals, R21 and R23 |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 97% and 85% (survivors 18, 98, 101, 108) | R21 (partition run) |
| Mutants caught, top | 85% of 30, 70% of 20 control | 96.7% and 95% (survivors 29, 98) | R23, `make function-top` |
| Coverage, lines and branches | 90% | partition 99.6% and 98.8%, top 99.8% and 98.7% | R14, `make function-top` |
| Four-state simulation: no control output unknown after reset | none | none | `make fourstate` in CI |
| Scan shift, every chain | 4 chains of about 1,400 per partition, top's no longer | all 35 chains shifted through the routed top with the routed partition in every instance, 0 errors | `make scan-shift-top` on R22's ECO top |
| Idle-to-full standard-cell power ratio, workload phases, typical corner | at most 15% | 5.00% (15.6 of 311.6 mW), routed partitions and R22's ECO top with extracted wires | `make power` on R22's ECO top (R23) |

## Status

The RTL was frozen at commit `e77faf3` and changed once after it, for R19's and R20's
failing reports (Kenton-HRE design review, rows D4 and D5): a table row stage for each
partition row in the east column, so that every table wire runs along one band, and
bit 10 of every route field tied at the core pins in the top. The partition's RTL is
unchanged since the freeze, and so is the die outline (564.084 x 298.080 um, two rows of
four, channels of 2.04 and 11.976 um).

Closed:
- Specification, interface specification, integration notes and design review (`doc/`).
- Reference model, vectors and the self-checking testbench, written from the
  specification; the AXI, table and reset tests pass unchanged with the row stages.
- Full-size RTL of both levels at HEADER_LANES = 2.
- Partition routed, filled, written to GDS, hold ECO and views; its whole sign-off run
  ends `SIGNOFF PASS` (R14, R18, R21).
- Top: the table paths (R20: -130.9 ps) closed by the row stages; the column channels
  blocked on M2 to M7, with 0 top wires in them, and M7 over the partitions opened to
  the global router (its range taken to M8 at no capacity); the partitions' tree split
  in the east column into equal north-strip and row-channel branches, with no clock wire
  in a column channel; the climbs' rule and its DRC markers gone; the constant route bit
  tied in the top, so that every endpoint is constrained and every crossing listed.
- Top repairs to a 40 ps setup margin and a 20% slew and capacitance margin (R22).
- The top's ECO, timed on sign-off's SS, TT and FF parasitics, in `make layout` and
  `make signoff`: setup misses are mended by Vt swaps applied to the routed top without
  touching a wire, and hold, if it misses, by delay cells with every signal net routed
  again (on R20's top: 1,663 delay cells, 0 routing violations, DRT-1231 gone; hold at
  the fast corner fell from 1,114 to 46 failing endpoints).
- Hand-off views of both levels (`make views`, in `make signoff`), read back in
  OpenROAD at every mode and corner (`VIEWS PASS` on R20's databases).
- Project checks for SLVT share, utilization, channels, top wires in the column
  channels, latency, flat timing with partition-to-partition skew, and the power ratio,
  each shown failing on a bad input.

Open:
- Flat timing of all nine netlists (R23, `make -k flat`): mode func misses setup by
  20.0 ps at the slow corner on the core reset from `u_core_reset.release_shift[3]` in
  the east column into the partitions' reset registers, and hold by 15.4 ps at the fast
  corner on `rx7_valid` into `u_port6`'s feedthrough valid register; the
  partition-to-partition skew between each north partition's core bus and its south
  partition is 30 to 49 ps against the 30 ps bar. Mode shift passes. The reset reaches
  every core-domain register and all eight partitions in one cycle from one register
  across the die, and its launch and capture branches part at the clock pin, so the 5%
  derates cost about 85 ps on it; the fix in view is a copy of the reset's last release
  stage beside each port. The skew lies inside the partition, between its core-side
  output registers and its feedthrough input registers, and needs the partition's tree.
- `make signoff` from a clean checkout at this commit has not run; R18 (`5382553`) is
  the last. The top's ECO, the views and the power ratio are new in it.
- The eight partition clock pins are trimmed at the tree stage on placement parasitics,
  not on extracted ones; on sign-off's parasitics they lie within 11 ps of each other at
  the slow corner (R21).
- The top's ECO mends hold by delay cells with every signal net routed again; on R20's
  top that left 46 fast-corner hold endpoints (the receive valid and ft_in[16x to 25x]
  inputs, which it does not buffer) and made 9 more setup endpoints miss. R21 to R23
  met hold without it.
- The hand-off views have been read back on R20's databases only; they are rebuilt by
  `make views` on the final databases.
- Surviving mutants. Partition: the reset terms 18 and 98 are hidden by the resets that
  follow them or show only with a reset pulse shorter than the specification's two
  cycles, and 101 is masked by the data qualifier. 108 (the reset term of the registered
  `tbl_err`) is equivalent at the die pins: `tbl_err` differs only in a reset cycle in
  which `tbl_ack` is 0, it passes the station and the row stage beside `tbl_ack` with the
  same reset, and the table master reads it only as `tbl_ack & tbl_err` of the same
  partition. Top: 29 (bit 42 of a counter's snapshot stuck at 0) needs 2^42 events; 98
  (the master's broadcast enable inverted) is equivalent at the pins, because the
  access fields are held stable from before an access starts to its end.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with its asap7
platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test; four-state reset check; testbench, coverage and mutants at both levels; latency on every port; partition flow through placement with the floorplan, SLVT and utilization checks and the scan shift simulation; top synthesis and floorplan with the channel check; early sign-off of both levels; the failing case of every project check |
| `make signoff` | Both levels from a clean checkout to GDS with the top's ECO, their full sign-off runs, flat timing, the target checks, the channel-wire count, the top's scan shift and the power ratio on the final databases, and the hand-off views |
| `make layout` | Both levels to GDS, the partition's hand-off views and the top's ECO |
| `make signoff-port`, `make signoff-top` | The full sign-off run of one level |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-eco`, `port-views` | The partition to a stage; `port-eco` is the hold ECO on the routed partition, which the views and the top read |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | The top to a stage; `top-eco` times the routed top on sign-off's parasitics at three corners and writes the variant `eco`, which sign-off reads by default: setup misses are mended by Vt swaps without touching a wire, hold misses by delay cells with every signal net routed again (`top-eco-only` starts from the routed top on hand; `-D variant=base` reads the top before it) |
| `make function` | `signoff` testbench, coverage and mutants at both levels |
| `make early` | `signoff --early` at both levels |
| `make fourstate`, `make latency`, `make slvt`, `make utilization`, `make channels`, `make channel-wires` | One project check; each has a `-case` target that must fail (`channel-wires` counts the top's routed nets in each column channel) |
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
