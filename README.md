# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions after its ECO, run R29](runs/images/kenton_hre_6_final_r29.png)

Both levels pass the machine's sign-off command: in run R29, a `make signoff` from a
clean checkout on a new machine, the partition `hre_port` ends `SIGNOFF PASS` with 28
checks and the top `kenton_hre` after its ECO `SIGNOFF PASS` with 29 (`levels` among
them). Flat timing of all nine netlists passes setup and hold in both modes at every
corner. The project's partition-to-partition skew check in flat timing fails in mode
func at the slow and typical corners (core bus down to -39.5 ps, feedthrough bus up to
+32.2 ps, against a bar of 30 ps), so closure is not complete and the design is **not
signed off** as a whole. Every other project check on R29's databases passes, and the
hand-off views of both levels are built and read back (`VIEWS PASS`).

R29 is not a strictly clean run: the clone began at `ed87daa`, was moved on before the
partition's ECO to `b775481` (the ECO routes every signal net anew; no earlier stage
reads that script) and, during the partition's sign-off run, to `00e0389`, which
empties `signoff/pending`. That run had read the old pending row at its start and
failed on it alone (nothing failed under the row), so it was run again by hand with the
empty list on the same database. Release 1.0 therefore stays commit `3773a92` (R26, not
signed off), and no new release is made from R29.

After R29, trial R30 tried a clock trim on sign-off's parasitics by Vt swaps on copies
of R29's databases (record R30): the top's eight partition clock pins came from 9.5 to
5.5 ps of spread with two swaps and no wire changed, and stays in the top's ECO
(commits `af02a60` to `ee00517`, which no full run has used yet); the partition's trim
fixed the feedthrough bus but not the core bus's route-field pairs and cost 0.7 ps of
flat setup, and is switched off.

## Targets and results

The figures below come from the runs named in the last column. R29 is the
`make signoff` described above (clean clone of `ed87daa`, moved on to `b775481` and
`00e0389`; the partition's sign-off run again by hand), run to its end;
its top figures are from the routed top after its ECO. Slow corner for setup, fast
corner for hold, 5% derates and the specification's uncertainty. Figures that rest on
the SRAMs' typical-only views are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +30.8 ps worst slack, modes func and shift | R29 (partition run) |
| Hold, partition | >= 0 | +5.8 ps fast, +13.9 ps typical, +20.9 ps slow | R29 (partition run) |
| Full sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, recorded | R29 (run again by hand, above) |
| Static IR drop, partition | 1.0% | 0.37% (2.6 mV), fed over its M6 pins | R29 (partition run) |
| Core clock, top, setup | 1.0 GHz | +18.7 ps (mode func; shift +87.2 ps) | R29 (top after its ECO) |
| Hold, top | >= 0 | +25.0, +28.9 and +18.2 ps at the slow, typical and fast corners | R29 (top after its ECO) |
| Electrical, top | slew 0.32 ns, capacitance | 0 pins over the slew or capacitance limit; the control inputs of every partition within their 60 ps view limit | R29 |
| Port skew and clock slew, top | 50 ps, 60 ps | port skew 31.9 ps, clock slew 50.4 ps | R29 |
| Full sign-off run, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, recorded | R29 |
| Static IR drop, top, bump model | 2.0% (3% with the partition's share) | 1.48%, with 174.5 mW in the block | R29 |
| DRC, top | 0 markers | 0 markers | R29 |
| Top wires in the column channels | none | 0 in each of the six channels; the crossings run on M7 over the partitions or in the east column | `make channel-wires`, R29 |
| Flat timing across both levels | met | setup and hold pass in both modes at every corner (mode func: setup +7.3 ps slow, hold +6.7 ps fast); **partition-to-partition skew fails in mode func: core bus -35.3 to -39.5 ps and feedthrough bus +27.9 to +32.2 ps slow, core bus -30.8 and -33.1 ps typical** (bar 30 ps); fast (worst -27.5 ps) and mode shift pass | R29, flat timing of all six runs |
| Line rate, sustained workload | 100% | 100% | bench run `workload`, R29 |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency`, R29 |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency`, R29 |
| Partition utilization | 47% | 47.01% at the floorplan (51.49% routed) | `make utilization`, R29 |
| SLVT share | at most 32% | 16.2% in the partition, 5.4% in the top's own cells, 15.0% over the whole design | `make slvt`, R29 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels`, R29 |
| Die area, goal | partition 17,749 um2, top 168,143 um2 | 17,748.6 and 168,142 um2 (564.084 x 298.080 um, aspect 1.89) | sign-off goals, R29 |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7% and 85% (survivors 18, 98, 101, 108) | R29 (partition run) |
| Mutants caught, top | 85% of 30, 70% of 20 control | 96.7% and 95% (survivors 29, 98) | R29 (top run) |
| Coverage, lines and branches | 90% | partition 99.6% and 98.8%, top 99.8% and 98.7% | R29 |
| Four-state simulation: no control output unknown after reset | none | none | `make fourstate`, R29 and CI |
| Scan shift, every chain | 4 chains of about 1,400 per partition, top's no longer | all 35 chains shifted through the routed top with the routed partition in every instance, 0 errors | `make scan-shift-top`, R29 |
| Idle-to-full standard-cell power ratio, workload phases, typical corner | at most 15% | 5.09% (15.8 of 310.9 mW), routed partitions and top with extracted wires | `make power`, R29 |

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
- Partition routed, filled, written to GDS, hold and slew ECO and views; its whole
  sign-off run ends `SIGNOFF PASS` (R14, R18, R21, R24, R26 and R29). Its ECO routes
  every signal net anew from the stored guides, with 0 violations and no routing
  marker at sign-off (R29; R28's 3 end-of-line markers are gone).
- Partition timing views on the extracted parasitics of the final database, one
  corner a session, characterised at 60 ps of input transition with that limit on the
  control inputs (R24).
- Top: the table paths closed by the row stages; the column channels blocked on M2 to
  M7, with 0 top wires in them, and M7 over the partitions opened to the global router;
  the partitions' tree split in the east column, with no clock wire in a column
  channel; the constant route bit tied in the top; the partition's gated branches
  delayed ahead of their clock gates, so that the top meets hold (R27 onwards).
- Top: whole sign-off run `SIGNOFF PASS` after its ECO (R29), with setup, hold at every
  corner, slew, capacitance, port skew, clock slew, IR drop, DRC and LVS.
- Flat timing: setup and hold met in both modes at every corner (R27, R28, R29).
- `make signoff` from a clean checkout runs to its end (R26, release 1.0 at `3773a92`;
  R29).
- Hand-off views of both levels (`make views`, in `make signoff`), read back in
  OpenROAD at every mode and corner (`VIEWS PASS` on R29's databases).
- Project checks for SLVT share, utilization, channels, top wires in the column
  channels, latency, flat timing with partition-to-partition skew at three corners,
  interface slack by group and bus, and the power ratio, each shown failing on a bad
  input.

Open:
- Partition-to-partition skew in flat timing (bar 30 ps), mode func, R29: core bus
  -35.3 to -39.5 ps at the slow corner and -30.8 to -33.1 ps at the typical one, between
  a partition's route-status registers (`u_crc.out_route_status`, on the free branch of
  its tree) and the next partition's route-field registers; feedthrough bus +27.9 to
  +32.2 ps at the slow corner, between the feedthrough registers and the next
  partition's receive registers, whose clock arrives about 21 ps later on sign-off's
  parasitics (within 11 ps at the tree stage). The top's partition clock pins spread
  9.5 ps. Attempts: the pin trim at the tree stage on placement parasitics (R26 to
  R29) and the clock trim by Vt swaps on sign-off's parasitics (trial R30: feedthrough
  bus fixed, core bus still -32.9 ps, flat setup -0.7 ps; the partition's trim is off,
  the top's pin trim stays). Next: delay on the early branches of the partition,
  ahead of their gates, read on the buses' register pairs.
- The top's ECO: its setup Vt swaps can break hold (R29: -5.28 ps at the fast corner
  on a scan input), which sends the stage to its hold repair and a full reroute
  (54 minutes); it then closes.
- No strictly clean `make signoff` at one commit yet with the ECO's new routing (R29
  was moved on twice and its partition sign-off run again), so no new release.
- The integration notes and the hand-off views that they describe are release 1.0's
  (R26); they are not yet brought to R29.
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
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-eco`, `port-views` | The partition to a stage; `port-eco` is the hold and slew ECO on the routed partition, timed on sign-off's parasitics, which routes every signal net anew and which the views and the top read |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | The top to a stage; `top-eco` times the routed top on sign-off's parasitics at three corners and writes the variant `eco`, which sign-off reads by default: the partition clock pins are trimmed to each other by Vt swaps of the partitions' tree, setup misses are mended by Vt swaps without touching a wire, hold misses by delay cells with every signal net routed again (`top-eco-only` starts from the routed top on hand; `-D variant=base` reads the top before it) |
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
