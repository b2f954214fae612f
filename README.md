# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions, run R24](runs/images/kenton_hre_6_final_r24.png)

The design is **not signed off**, and release 1.0 has not been made. The last
`make signoff` from a clean checkout (R24, commit `a1e7fb4`) built both levels to GDS
and signed off the partition `hre_port` (`SIGNOFF PASS`, 28 checks, recorded), then
stopped in the top's ECO, whose incremental global routing ended with congestion
(GRT-0116). The top `kenton_hre` before its ECO fails its whole sign-off run on hold
alone (28 checks pass; hold -29.4 ps at the fast corner and -12.2 ps at the typical
corner, all on receive valid inputs), and flat timing of all nine netlists fails hold
(-23.0 ps fast) and partition-to-partition skew (30.5 to 54.5 ps against 30 ps), while
its setup now passes (+7.7 ps; -20.0 ps in R23).

R24 is the first run whose partition timing views are written with extracted
parasitics and a stated input transition. R23's top passed its sign-off on views
estimated from placement, which read the partitions' inputs up to 70 ps off; on the
corrected views the top reads the same receive-valid hold misses that flat timing
reads. The commits after `a1e7fb4` change the top's ECO stage (its global-routing
range, and its global routing may end with congestion for the detailed router to
resolve), the documents and the run records, and add the interface reports; the
other stages of `make signoff` are unchanged.

## Targets and results

The figures below come from the runs named in the last column. R24 is the clean
`make signoff` at commit `a1e7fb4`; its top figures are from the routed top before its
ECO (variant `base`), on which the top's whole sign-off run and the final checks were
run from the same clone after the ECO stopped. Slow corner for setup, fast corner for
hold, 5% derates and the specification's uncertainty. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +7.8 ps worst slack, modes func and shift | R24 (partition run), R21, R14 |
| Hold, partition, fast corner | >= 0 | +5.5 ps | R24 (partition run), R21, R14 |
| Full sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, recorded | R24, from a clean checkout |
| Static IR drop, partition | 1.0% | 0.36% (2.5 mV), fed over its M6 pins | R24 (partition run) |
| Core clock, top, setup | 1.0 GHz | +7.7 ps, typical +160.2 ps, fast +211.9 ps; R23: +10.9 ps | R24 (base top) |
| Hold, top | >= 0 | **-29.4 ps fast** (11 endpoints), **-12.2 ps typical** (1 endpoint), +7.8 ps slow; R23: +7.3 ps fast on placement-estimated views | R24 (base top) |
| Electrical, top | slew 0.32 ns, capacitance | 0 pins over the slew or capacitance limit; the control inputs of every partition within their 60 ps view limit | R24 (base top) |
| Port skew and clock slew, top | 50 ps, 60 ps | port skew 35.0 ps, clock slew 54.1 ps | R24 (base top) |
| Full sign-off run, top | SIGNOFF PASS | **SIGNOFF FAIL**: 28 passed, slack failed (hold); R23 (R22's top after its ECO, on the old views): SIGNOFF PASS, 29 checks | R24 (base top, `--record`), R23 |
| Static IR drop, top, bump model | 2.0% (3% with the partition's share) | 1.48%, with 174.3 mW in the block | R24 (base top) |
| DRC, top | 0 markers | 0 markers | R24 (base top) |
| Top wires in the column channels | none | 0 in each of the six channels; the crossings run on M7 over the partitions or in the east column | `make channel-wires`, R24 |
| Flat timing across both levels | met | mode func: setup +7.7 ps (R23: -20.0 ps); **hold -7.5 ps slow, -15.7 ps typical, -23.0 ps fast** (receive valids into the north partitions' feedthrough valid registers and the idle detectors); **partition-to-partition skew 37.7 to 54.5 ps slow, 30.5 to 48.0 ps typical, 31.5 to 42.8 ps fast** (bar 30 ps); mode shift passes at all three corners | R24, flat timing of all six runs |
| Line rate, sustained workload | 100% | 100% | bench run `workload`, R24 |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency`, R24 |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency`, R24 |
| Partition utilization | 47% | 47.01% at the floorplan (51.84% routed) | `make utilization`, R24 |
| SLVT share | at most 32% | 16.0% in the partition, 6.0% in the top's own cells, 14.9% over the whole design | `make slvt`, R24 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels`, R24 |
| Die area, goal | partition 17,749 um2, top 168,143 um2 | 17,748.6 and 168,142 um2 (564.084 x 298.080 um, aspect 1.89) | sign-off goals, R24 |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7% and 85% (survivors 18, 98, 101, 108) | R24 (partition run) |
| Mutants caught, top | 85% of 30, 70% of 20 control | 96.7% and 95% (survivors 29, 98) | R24 (top run) |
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
  R24's routed top.
- Hand-off views of both levels (`make views`, in `make signoff`), read back in
  OpenROAD at every mode and corner (`VIEWS PASS` on R20's databases).
- Project checks for SLVT share, utilization, channels, top wires in the column
  channels, latency, flat timing with partition-to-partition skew at three corners,
  interface slack by group and bus, and the power ratio, each shown failing on a bad
  input.

Open:
- Top hold (R24): -29.4 ps at the fast corner, -12.2 ps at the typical corner, on 11
  endpoints, every one a receive valid from a die pin: `rx2_valid` into the idle
  detector of port 2, and `rx1_valid`, `rx3_valid`, `rx5_valid`, `rx7_valid` into
  `ft_in[512]` of the north partitions. Setup through the same pins has 33 to 151 ps at
  the slow corner, so this is no setup and hold conflict: the flow's hold repair keeps
  its 40 ps setup margin, and both the flow's and the ECO's repair stayed on the idle
  detector's endpoint until they gave up (RSZ-0064). The fix in view is a delay cell on
  each input's own load pin for the endpoints that the repair leaves.
- The top's ECO on R24's top: its incremental global routing stopped with GRT-0116 on
  one overflow of 1 on M2 among 31 rerouted nets (found in two tests after the run).
  The ECO now lets that global routing end with congestion and leaves the overflow to
  the detailed router, whose stage fails on any violation; this has not yet run through
  detailed routing.
- Flat timing (R24): hold -23.0 ps fast, -15.7 ps typical, -7.5 ps slow, on the same
  receive-valid paths; partition-to-partition skew 30.5 to 54.5 ps against the 30 ps
  bar, between the partition's core-side output registers and its feedthrough input
  registers, which needs the partition's tree.
- `make signoff` from a clean checkout has not run to its end at any commit since R18;
  R24 stopped at the top's ECO. Release 1.0 waits for one that does.
- The eight partition clock pins are trimmed at the tree stage on placement parasitics,
  not on extracted ones.
- The hand-off views have been read back on R20's databases only.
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
