# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions after its ECO, run R26](runs/images/kenton_hre_6_final_r26.png)

The design is **not signed off**. Release 1.0 is commit `3773a92`: the `make signoff`
run R26 from a clean checkout of it ran to its end (254 minutes) and gives the figures
below. It signed off the partition `hre_port` (`SIGNOFF PASS`, 28 checks, recorded).
The top `kenton_hre` after its hold ECO fails its whole sign-off run on hold alone
(`SIGNOFF FAIL`, 28 checks pass; hold -9.0 ps at the fast corner on three north
partitions' `ft_in[512]`, 3 endpoints; R24: -29.4 ps on 11). Flat timing of all nine
netlists passes setup at every corner and hold at the slow and typical corners, and
fails hold at the fast corner (-12.0 ps, the same pins) and partition-to-partition skew
(30.4 to 51.0 ps against 30 ps). Every other project check passes, and the hand-off
views of both levels are built and read back (`VIEWS PASS`). The top's sign-off misses are
listed in `signoff/pending` and the flat-timing ones under Status. The commits after
`3773a92` change only the records, the documents and `signoff/pending`, which R26 ran
without (so its top verdict is FAIL rather than OPEN).

After the release, run R27 (commit `ab17d43`, a `make signoff` from a clean checkout
that stopped in the top's ECO on a name-reading fault of its Vt-swap step, fixed in
`ef171b5` and continued by hand on the same build; not a clean run) cured the top's
hold miss inside the partition's tree: the branch delay of each gated branch stands
ahead of its clock gate, and the inputs that enable a gate take delay cells on their
register side (Kenton-HRE specification, section 8.4). The hold need of `ft_in[512]`
fell from 128.0 to 18.9 ps at the fast corner. The top then met hold at every corner
before any repair, setup reached +24.8 ps after three Vt swaps, and every check of its
sign-off run passed except those that follow from the partition's run and the pending
rows that no longer had a miss under them. Flat timing of all nine netlists passed
setup and hold in both modes at every corner. R27's partition failed its sign-off on
one pin's slew (320.1 ps against 320 ps) with hold at +4.7 ps; the partition's ECO now
buffers such nets and keeps 6 ps of hold margin, and its routing of the new wires
leaves 3 end-of-line markers on M4 (trial on R27's partition, pending). Partition-to-
partition skew in flat timing still fails in mode func, now with the opposite sign
(-36.0 to -57.7 ps on the core bus). Figures from R27 are in its record; the table
below stays R26's. R28 (clean clone, ECO scripts moved on before its partition ECO)
signed off every top check but `levels`, which follows its partition's 3 routing
markers; flat setup and hold passed, skew missed by up to 8 ps (run table).

## Targets and results

The figures below come from the runs named in the last column. R26 is the clean
`make signoff` at commit `3773a92` (release 1.0), run to its end; its top figures are
from the routed top after its ECO. Slow corner for setup, fast corner for hold, 5%
derates and the specification's uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates. Rows that name R24 only are from the run before.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +7.8 ps worst slack, modes func and shift | R26 (partition run), R24 |
| Hold, partition, fast corner | >= 0 | +5.5 ps | R26 (partition run), R24 |
| Full sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, recorded | R26, from a clean checkout |
| Static IR drop, partition | 1.0% | 0.36% (2.5 mV), fed over its M6 pins | R24 (partition run) |
| Core clock, top, setup | 1.0 GHz | +3.9 ps; R24 before its ECO: +7.7 ps | R26 (top after its ECO) |
| Hold, top | >= 0 | **-9.0 ps fast** (3 endpoints, `ft_in[512]` of u_port6, 4 and 0); typical and slow pass; R24 before its ECO: -29.4 ps fast, -12.2 ps typical; R27: +9.7, +15.7 and +12.8 ps at the slow, typical and fast corners with no hold repair | R26 (top after its ECO), R27 |
| Electrical, top | slew 0.32 ns, capacitance | 0 pins over the slew or capacitance limit; the control inputs of every partition within their 60 ps view limit | R26 |
| Port skew and clock slew, top | 50 ps, 60 ps | port skew 34.7 ps, clock slew 53.0 ps | R26 |
| Full sign-off run, top | SIGNOFF PASS | **SIGNOFF FAIL**: 28 passed, slack failed (hold), recorded | R26, from a clean checkout |
| Static IR drop, top, bump model | 2.0% (3% with the partition's share) | 1.48%, with 174.3 mW in the block | R26 |
| DRC, top | 0 markers | 0 markers | R26 |
| Top wires in the column channels | none | 0 in each of the six channels; the crossings run on M7 over the partitions or in the east column | `make channel-wires`, R26 |
| Flat timing across both levels | met | mode func: setup +2.0 ps slow; hold +18.6 ps slow, +3.5 ps typical, **-12.0 ps fast** (receive valids into `ft_in[512]` of the north partitions); **partition-to-partition skew 33.9 to 51.0 ps slow, 32.3 to 44.7 ps typical, 30.4 to 39.6 ps fast** (bar 30 ps); mode shift passes at all three corners; R27: setup and hold pass in both modes at every corner (hold +5.8 ps fast), skew -36.0 to -57.7 ps on the core bus | R26, R27, flat timing of all six runs |
| Line rate, sustained workload | 100% | 100% | bench run `workload`, R26 |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency`, R26 |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency`, R26 |
| Partition utilization | 47% | 47.01% at the floorplan (51.84% routed) | `make utilization`, R26 |
| SLVT share | at most 32% | 16.0% in the partition, 6.0% in the top's own cells, 14.9% over the whole design | `make slvt`, R26 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels`, R26 |
| Die area, goal | partition 17,749 um2, top 168,143 um2 | 17,748.6 and 168,142 um2 (564.084 x 298.080 um, aspect 1.89) | sign-off goals, R26 |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7% and 85% (survivors 18, 98, 101, 108) | R24 (partition run) |
| Mutants caught, top | 85% of 30, 70% of 20 control | 96.7% and 95% (survivors 29, 98) | R26 (top run) |
| Coverage, lines and branches | 90% | partition 99.6% and 98.8%, top 99.8% and 98.7% | R24 |
| Four-state simulation: no control output unknown after reset | none | none | `make fourstate`, R24 and CI |
| Scan shift, every chain | 4 chains of about 1,400 per partition, top's no longer | all 35 chains shifted through the routed top with the routed partition in every instance, 0 errors | `make scan-shift-top`, R24 |
| Idle-to-full standard-cell power ratio, workload phases, typical corner | at most 15% | 4.99% (15.6 of 311.9 mW), routed partitions and R24's top with extracted wires | `make power`, R24 |

The partition's interface budgets with their measured slack, alone and in flat
timing, are in section 11 of the specification, and the bus plan's measured delays in
its section 12, both from R24.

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
  ends `SIGNOFF PASS` (R14, R18, R21, and R24 from a clean checkout).
- Partition timing views on the extracted parasitics of the final database, one
  corner a session, characterised at 60 ps of input transition with that limit on the
  control inputs (R24); the core reset's flat setup miss of R23 (-20.0 ps) is gone.
- Top: the table paths closed by the row stages; the column channels blocked on M2 to
  M7, with 0 top wires in them, and M7 over the partitions opened to the global router;
  the partitions' tree split in the east column, with no clock wire in a column
  channel; the constant route bit tied in the top.
- Top setup, slew, capacitance, port skew, clock slew, IR drop, DRC and LVS pass on
  R26's routed top after its ECO, whose detailed routing ends with no violation.
- `make signoff` from a clean checkout runs to its end (R26, release 1.0 at `3773a92`).
- Hand-off views of both levels (`make views`, in `make signoff`), read back in
  OpenROAD at every mode and corner (`VIEWS PASS` on R26's databases).
- Project checks for SLVT share, utilization, channels, top wires in the column
  channels, latency, flat timing with partition-to-partition skew at three corners,
  interface slack by group and bus, and the power ratio, each shown failing on a bad
  input.

Open:
- No clean `make signoff` has yet run with the partition tree of R27: R27 stopped in
  the top's ECO and was continued by hand.
- Partition ECO routing: with the slew buffer and the 6 ps hold margin, the ECO's
  detailed routing leaves 3 `Lef58EolKeepOut` markers on M4 between a net held as fixed
  shapes and a rerouted one (trial on R27's partition and R28's partition sign-off, `signoff/pending`). Holding every
  net gave 5 markers, holding none stopped the router on DRT-1231 (R27, section 4).
- Flat timing (R27): partition-to-partition skew in mode func fails on the core bus,
  -36.0 to -41.6 ps fast, -43.6 to -48.9 ps typical, -53.6 to -57.7 ps slow (bar 30 ps),
  between the north partitions' `u_crc.out_*` registers and the south partitions'
  feedthrough registers, whose clock now arrives earlier; the feedthrough bus lies
  within -19.8 and +4.0 ps. Mode shift passes.
- The eight partition clock pins are trimmed at the tree stage on placement parasitics,
  not on extracted ones.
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
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-eco`, `port-views` | The partition to a stage; `port-eco` is the hold and slew ECO on the routed partition, which the views and the top read |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | The top to a stage; `top-eco` times the routed top on sign-off's parasitics at three corners and writes the variant `eco`, which sign-off reads by default: setup misses are mended by Vt swaps without touching a wire, hold misses by delay cells with every signal net routed again (`top-eco-only` starts from the routed top on hand; `-D variant=base` reads the top before it) |
| `make function` | `signoff` testbench, coverage and mutants at both levels |
| `make early` | `signoff --early` at both levels |
| `make fourstate`, `make latency`, `make slvt`, `make utilization`, `make channels`, `make channel-wires` | One project check; each has a `-case` target that must fail (`channel-wires` counts the top's routed nets in each column channel) |
| `make scan-shift`, `make scan-shift-top` | Shift through every chain of the partition, or of the top with all eight partitions |
| `make flat` | Flat timing of all nine netlists with their SPEFs in sta, every mode at the slow, typical and fast corners, with skew at partition-to-partition paths |
| `make flat-interfaces`, `make port-interfaces`, `make interfaces-case` | Worst slack of each partition interface group and each bus of the bus plan with its top-level delay, in flat timing and in the partition alone, on the sign-off folders on hand (outside `make signoff`); the case must fail on a group that names no pin and on a missing sign-off folder |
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
