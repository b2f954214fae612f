# Kenton-HRE

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch. It serves eight x8 ports at 1.0 GHz in ASAP7. Each port's 256-byte flits arrive
as 64-byte beats; the engine looks up every request header in a translation table and a
routing table, rewrites the source and destination IDs on edge ports, replaces the flit
CRC, and hands each beat to the switch core with a route field for each slot position.
Eight copies of the hardened partition `hre_port` sit in two rows of four under the top
level `kenton_hre`, which holds the AXI4-Lite slave, table access, per-port counters and
idle detection.

![Routed top level with all eight partitions after its ECO, run R35](runs/images/kenton_hre_6_final_r35.png)

The RTL changed after its freeze for four faults at the ports (Kenton-HRE design
review, rows L1 and L4 to L6). The payload count now follows flits that a port
discards, the partition clears `tbl_rdata` with its reset, the AXI ready outputs close
before the core domain enters reset (which now comes one `clk` cycle later), and every
AXI ready and valid output falls with `axi_rst_n`. The limits now take power and static
IR drop at full load, on the workload's phase with every port at line rate (row L7).
The top's grid was strengthened for it, with a pair of M7 straps over each partition's
centre column, and the partition keeps its frozen outline of 133.224 um.

**The design is signed off: release 1.2, commit `70b8edf`, run R35.** R35 (record R35)
is a `make signoff` from a clean clone of `2d404a9` at 14 threads, neither moved on nor
continued by hand. The partition ends `SIGNOFF PASS` with 28 checks, flat timing passes
in both modes at every corner, the hand-off views read back with `VIEWS PASS`, and
every final check passes. The top passed every check, static IR drop at full load
among them (**VDD 1.70% and VSS 1.75%** against its 2.0% share, at 573.8 mW), and
failed only the pending list's own item: the list still held the IR row, which had
nothing left under it. Commit `70b8edf` empties the pending list; it changes no input
of the layout, and beside the pending list only the order in which flat timing and
the partition's interface report read their inputs (`c22d24a`). At that commit, on
the same databases, the top's sign-off ended `SIGNOFF PASS` with 29 checks, recorded;
`make flat` passed every mode and corner again (setup +5.3 ps, hold +7.7 ps,
partition-to-partition skew worst 21.8 ps against 30 ps); and `signoff run --release`
ended `SIGNOFF PASS` at both levels (29 and 30 checks).

Release 1.2 is commit `70b8edf` with run R35: the hand-off views, the figures below and
the integration notes come from it. Later commits change documents and records, add
one trial script outside the build, end the flat interface report's bus segments
at the receiver's first cell input (`make flat-interfaces`, outside `make signoff`),
add `make views-derates` to `make signoff` after the views (`ece27ff`), and add
`make mutant-proofs` outside the build (`e2affa1`). R36 (record R36), a `make signoff`
from a clean clone of `ece27ff` at 14 threads, repeated R35: both levels ended
`SIGNOFF PASS` at their first sign-off, every figure of `runs/signoff.csv` is
unchanged, the top's final netlist is identical, and every final check passed, with
`VIEWS DERATES SAME` and a failing case as it must. Releases 1.0 (`3773a92`, R26) and 1.1 (`1c3c487`, R31) were not signed off, and 1.2
supersedes both.

## Targets and results

The figures below come from run R35, the `make signoff` described above, run to its
end at commit `2d404a9`, with the top's sign-off run again at `70b8edf`; the top's
figures are from the routed top after its ECO. The partition's stages repeated R34's
exactly, so its figures equal R34's, and R36 at `ece27ff` repeated every figure. Slow
corner for setup, fast corner for hold, 5% derates and the specification's
uncertainty. Power and IR drop are taken at full load. Figures that rest on the SRAMs'
typical-only views are estimates.

| Target (specification) | Limit | Measured | Source |
|---|---|---|---|
| Core clock, partition, setup | 1.0 GHz | +31.0 ps worst slack, modes func and shift | R35 (partition run) |
| Hold, partition | >= 0 | +5.2 ps fast, +14.0 ps typical, +14.9 ps slow | R35 (partition run) |
| Full sign-off run, partition | SIGNOFF PASS | SIGNOFF PASS, 28 checks passed, recorded | R35 |
| Static IR drop, partition, full load | 1.0% | 0.63% (4.4 mV) at 69.0 mW, fed over its M6 pins | R35 (partition run) |
| Core clock, top, setup | 1.0 GHz | +11.5 ps (mode func; shift +81.6 ps) | R35 (top after its ECO) |
| Hold, top | >= 0 | +25.5, +28.9 and +15.7 ps at the slow, typical and fast corners | R35 (top after its ECO) |
| Electrical, top | slew 0.32 ns, capacitance | 0 pins over the slew or capacitance limit; the control inputs of every partition within their 60 ps view limit | R35 |
| Port skew and clock slew, top | 50 ps, 60 ps | port skew 23.1 ps, clock slew 46.4 ps | R35 |
| Full sign-off run, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, recorded | R35, at `70b8edf` |
| Static IR drop, top, bump model, full load | 2.0% (3% with the partition's share) | VDD 1.70% (11.9 mV), VSS 1.75% (12.3 mV), with 573.8 mW in the block | R35 |
| DRC, top | 0 markers | 0 markers | R35 |
| Top wires in the column channels | none | 0 in each of the six channels; the crossings run on M7 over the partitions or in the east column | `make channel-wires`, R35 |
| Flat timing across both levels | met | met in every mode at every corner: mode func setup +5.3 ps slow, +193.9 ps typical, +247.5 ps fast; hold +22.5, +15.3 and +7.7 ps; partition-to-partition skew worst 21.8 ps slow, 18.8 ps typical, -20.2 ps fast (bar 30 ps); mode shift setup +80.3 ps slow | R35, `make flat` at `70b8edf` on its sign-off folders |
| Line rate, sustained workload | 100% | 100% | bench run `workload`, R35 |
| Latency, north-edge beat to south-edge beat | at most 13 cycles | 10 cycles on every port | bench run `workload`, `make latency`, R35 |
| Latency spread over ports | 0 | 0 | bench run `workload`, `make latency`, R35 |
| Partition utilization | 47% | 46.97% at the floorplan (51.61% routed) | `make utilization`, R35 |
| SLVT share | at most 32% | 16.3% in the partition, 5.8% in the top's own cells, 15.1% over the whole design | `make slvt`, R35 |
| Channels between partitions | at most 12 um | 2.04 um between columns, 11.976 um between rows | `make channels`, R35 |
| Die area, goal | partition 17,749 um2, top 168,143 um2 | 17,748.6 and 168,142 um2 (564.084 x 298.080 um, aspect 1.89) | sign-off goals, R35 |
| Mutants caught, partition | 85% of 30, 70% of 20 control | 96.7% and 85% (survivors 18, 98, 101, 108) | R35 (partition run) |
| Mutants caught, top | 85% of 30, 70% of 20 control | 93.3% and 95% (survivors 21, 30, 98) | R35 (top run) |
| Coverage, lines and branches | 90% | partition 99.6% and 98.9%, top 99.8% and 98.7% | R35 |
| Four-state simulation: no control output unknown after reset | none | none | `make fourstate`, R35 and CI |
| Scan shift, every chain | 4 chains of about 1,400 per partition, top's no longer | all 35 chains shifted through the routed top with the routed partition in every instance, 0 errors | `make scan-shift-top`, R35 |
| Idle-to-full standard-cell power ratio, workload phases, typical corner | at most 15% | 5.07% (15.8 of 312.0 mW), routed partitions and top with extracted wires | `make power`, R35 |

The partition's interface budgets with their measured slack, alone and in flat
timing, are in section 11 of the specification, and the bus plan's measured delays in
its section 12, both from R35 (`make flat-interfaces` at `d1ca4c2` and `make
port-interfaces` at `70b8edf`, on its sign-off folders after the target, and the bus
table printed by `scripts/bus_table.py` from those logs).

## Status

The RTL was frozen at commit `e77faf3` and has changed twice after it. The first
change, for R19's and R20's failing reports (Kenton-HRE design review, rows D4 and D5),
added a table row stage for each partition row in the east column and tied bit 10 of
every route field at the core pins. The second (`fe15529`, rows L1 and L4 to L6)
mends four faults at the ports of both levels, each with a test that fails on the RTL
before it: the runs `payload`, `core_reset` and `axi_reset` of the testbench, and
`make table-reset` for the partition's own table pins. The die outline is unchanged
(564.084 x 298.080 um, two rows of four, channels of 2.04 and 11.976 um), and the
partition keeps its frozen side of 133.224 um although the mended RTL synthesizes to
slightly less area (R33).

Closed:
- Specification, interface specification, integration notes and design review (`doc/`).
- Reference model, vectors and the self-checking testbench, written from the
  specification; the AXI, table and reset tests pass unchanged with the row stages.
- Full-size RTL of both levels at HEADER_LANES = 2.
- Partition routed, filled, written to GDS, hold and slew ECO and views; its whole
  sign-off run ends `SIGNOFF PASS` (R14, R18, R21, R24, R26, R29 and R31, and R34 and
  R35 with the mended RTL and power and IR at full load). Its ECO
  trims the clock on the buses' register pairs, repairs hold at the slow and fast
  corners and routes every signal net anew from the stored guides, with 0 violations
  and no routing marker at sign-off (R29, R31).
- Partition timing views on the extracted parasitics of the final database, one
  corner a session, characterised at 60 ps of input transition with that limit on the
  control inputs (R24).
- Top: the table paths closed by the row stages; the column channels blocked on M2 to
  M7, with 0 top wires in them, and M7 over the partitions opened to the global router;
  the partitions' tree split in the east column, with no clock wire in a column
  channel; the constant route bit tied in the top; the partition's gated branches
  delayed ahead of their clock gates, so that the top meets hold (R27 onwards).
- Top: whole sign-off run `SIGNOFF PASS` after its ECO (R29, R31, and R35 with power
  and IR at full load), with setup, hold at every corner, slew, capacitance, port
  skew, clock slew, IR drop, DRC and LVS; its ECO trims the eight partition clock pins
  by Vt swaps (R35: 15.1 to 7.9 ps at the slow corner).
- Top's static IR drop at full load (record R35): the check feeds each partition's
  current at the centre of its M6 supply pins, so the M7 straps stand 5.636 um apart
  for each rail, a 24th of the partitions' pitch, with a VSS and a VDD strap 0.4 um
  either side of every partition's centre column. R34's grid, M7 every 6.4 um, dropped
  2.29% (VDD) and 2.51% (VSS); R35's drops 1.70% and 1.75%. Three trial scripts that
  served the attempts on R34's routed top stay in the tree, outside the build and CI,
  each for the IR check only: `scripts/ir_trial_bumps.py` (a bump plan beside each
  partition's centre) and `scripts/ir_trial_centre_straps.tcl` (centre straps added to
  a copy of a routed top) run at `57ca29c` (record R34, section 4), and
  `scripts/ir_trial_regrid.tcl` (the grid script laid again on a copy of a routed top)
  runs at `2d404a9` and later (record R35, section 3).
- Flat timing of both levels met in every mode at every corner, setup, hold and
  partition-to-partition skew (R35: setup +5.3 ps, worst skew 21.8 ps against 30 ps).
  The receive valids' setup miss of R31 (-20.3 ps) closed with the partition ECO's
  setup recovery on its data inputs' delay cells (trial R32, then R34 and R35).
- Flat timing and `make port-interfaces` read the parasitics before the constraints,
  as sign-off does (`c22d24a`). The SDC takes the register nearest the clock's mean
  arrival as the reference of its port budgets, and read first it chose that register
  on unextracted clock wires: on R34's folders the partition's feedthrough inputs then
  read +2.6 ps of hold at the fast corner against sign-off's +5.2 ps, and now +5.3 ps.
- `make signoff` from a clean checkout at one commit runs to its end, neither moved on
  nor continued by hand (R26, release 1.0 at `3773a92`; R31, release 1.1 at
  `1c3c487`; R34 at `8fdcda5`; R35 at `2d404a9`, release 1.2 at `70b8edf`).
- Hand-off views of both levels (`make views`, in `make signoff`), read back in
  OpenROAD at every mode and corner (`VIEWS PASS` on R31's, R34's and R35's databases).
- Project checks for SLVT share, utilization, channels, top wires in the column
  channels, latency, flat timing with partition-to-partition skew at three corners,
  interface slack by group and bus, the power ratio and the partition's table pins
  across core resets, each shown failing on a bad input.

Open:
- The partition's hold margin at the fast corner is +5.2 ps in R34 and R35 (`ft_in[201]`
  into its feedthrough register), under the +5.5 ps that the closure plan keeps, as in
  R31 (+4.9 ps). The ECO repairs every endpoint under 8 ps on sign-off's parasitics,
  then routes every signal net anew, and does not time its endpoints again after
  routing. Flat hold is +7.7 ps at the fast corner (R35).
- Thin setup margins at the slow corner in R35: flat timing +5.3 ps on the receive
  valids of the north partitions (`rx2_valid` into `u_port2`'s flit edge register),
  and the top alone +11.5 ps (R34 +16.2 ps) on a table write-data path from a row stage
  to a station, which its ECO read at +0.11 ps before the clock trim's four swaps.
- The top's ECO: its Vt swaps can break hold, which sends the stage to its hold repair
  and a full reroute; it then closes. In R34 the clock trim's two swaps left -2.32 ps of
  hold at the slow corner, and 30 hold buffers with every signal net routed again
  (37 minutes) gave +19.8 ps at sign-off. In R35 the trim left hold met and changed no
  wire.
- Surviving mutants. `make mutant-proofs` at `e2affa1` checks the three that lie in
  the partition's RTL for sequential equivalence at the partition's pins and SRAM
  ports, from a start of zeros in both copies, with the SRAM read data free and the
  root clock gate taken as the enable of its registers (Yosys and ABC, 25 minutes a
  mutant at most). It ends failing, since two of the three stay undecided.
  - Top 21 (the reset term of a partition's `rewrite_valid` stuck off, drawn from the
    partition's RTL that the top's bench runs) is proved equivalent with every core
    reset pulse at the partition at least two cycles long, and the interface
    specification gives the partition's `rst_n` at least five. With one-cycle pulses
    the check finds the difference, which is the target's case.
  - Partition 98 (the reset term of `stage_valid` stuck off) is not equivalent with
    two-cycle pulses at the partition: after such a reset, valids left in the five
    lookup stages leave on `core_valid` (`scripts/mutant_proof.py --mutant port-98
    --reset-cycles 2`, and a 10-cycle bounded check run by hand). With the partition's
    five-cycle pulses the proof stayed undecided, also with eight cycles of register
    correspondence and with 30 more minutes of property-directed reachability on the
    reduced problem. It is hidden at the die pins only because every partition reset
    lasts at least five cycles, which is reasoned from the RTL and not proved.
  - Partition 18 (the reset term of `flit_edge` stuck off) stayed undecided with
    five-cycle pulses, also with 30 more minutes of property-directed reachability on
    the reduced problem (and 20 minutes with two-cycle pulses).
  - The rest are reasoned from the RTL and not proved. Partition 101 is masked by the
    data qualifier. Partition 108 (the reset term of the registered `tbl_err`) is
    equivalent at the die pins: `tbl_err` differs only in a reset cycle in which
    `tbl_ack` is 0, it passes the station and the row stage beside `tbl_ack` with the
    same reset, and the table master reads it only as `tbl_ack & tbl_err` of the same
    partition. Top 30 (bit 42 of a counter's snapshot stuck at 0) needs 2^42 events.
    Top 98 (the master's broadcast enable inverted) is equivalent at the pins, because
    the access fields are held stable from before an access starts to its end.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only
`SIGNOFF PASS` is signed off. It also needs OpenROAD-flow-scripts with its asap7
platform (`$FLOW_HOME`), OpenROAD, OpenSTA, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and Python 3.

## Commands

| Command | What it does |
|---|---|
| `make ci` | The test command: model self-test; four-state reset check; partition table reset test; testbench, coverage and mutants at both levels; latency on every port; partition flow through placement with the floorplan, SLVT and utilization checks and the scan shift simulation; top synthesis and floorplan with the channel check; early sign-off of both levels; the failing case of every project check |
| `make signoff` | Both levels from a clean checkout to GDS with the top's ECO, their full sign-off runs, flat timing, the target checks, the channel-wire count, the top's scan shift and the power ratio on the final databases, and the hand-off views |
| `make layout` | Both levels to GDS, the partition's hand-off views and the top's ECO |
| `make signoff-port`, `make signoff-top` | The full sign-off run of one level |
| `make port-place`, `port-cts`, `port-route`, `port-final`, `port-eco`, `port-views` | The partition to a stage; `port-eco` is the ECO on the routed partition, timed on sign-off's parasitics: the clock trim on the partition-to-partition buses' register pairs, setup recovery on the data inputs' delay cells, hold at the slow and fast corners and slew, then every signal net routed anew; the views and the top read it |
| `make top-place`, `top-cts`, `top-route`, `top-final`, `top-eco` | The top to a stage; `top-eco` times the routed top on sign-off's parasitics at three corners and writes the variant `eco`, which sign-off reads by default: the partition clock pins are trimmed to each other by Vt swaps of the partitions' tree, setup misses are mended by Vt swaps without touching a wire, hold misses by delay cells with every signal net routed again (`top-eco-only` starts from the routed top on hand; `-D variant=base` reads the top before it) |
| `make function` | `signoff` testbench, coverage and mutants at both levels |
| `make early` | `signoff --early` at both levels |
| `make fourstate`, `make table-reset`, `make latency`, `make slvt`, `make utilization`, `make channels`, `make channel-wires` | One project check; each has a `-case` target that must fail (`table-reset` drives one partition's table pins across core resets and needs zero `tbl_rdata` outside `tbl_ack`; `channel-wires` counts the top's routed nets in each column channel) |
| `make scan-shift`, `make scan-shift-top` | Shift through every chain of the partition, or of the top with all eight partitions |
| `make flat` | Flat timing of all nine netlists with their SPEFs in sta, every mode at the slow, typical and fast corners, with skew at partition-to-partition paths |
| `make flat-interfaces`, `make port-interfaces`, `make interfaces-case` | Worst slack of each partition interface group and each bus of the bus plan with its top-level delay, in flat timing and in the partition alone, on the sign-off folders on hand (outside `make signoff`); the case must fail on a group that names no pin and on a missing sign-off folder |
| `make views`, `make views-case` | Hand-off views of both levels from their final databases in `build/views` (GDS, abstract LEF, Liberty and SPEF for each corner, netlist, SDC for each mode), read back in OpenROAD at every mode and corner; the case must fail on a top LEF without one pin |
| `make views-derates`, `make views-derates-case` | The top's slow view written again without the SDC's derates, from the database and slow parasitics of `make views`, compared byte for byte with the flow's own slow view (in `make signoff`, after `make views`); the case must fail with the fast view as the reference |
| `make mutant-proofs`, `make mutant-proofs-case` | Sequential equivalence at the partition's pins and SRAM ports of each surviving mutant in the partition's RTL (`tests/cases/surviving_mutants.txt`) against the RTL, from a start of zeros, with every core reset pulse at the partition at least the mutant's given length, in Yosys and ABC (about 5 to 25 minutes a mutant, outside the test command and `make signoff`); the case must find `top-21` different with one-cycle reset pulses |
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
