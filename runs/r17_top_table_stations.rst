=====================================================
R17 Top on the frozen RTL: table stations, sign-off
=====================================================

1 Run
=====

``make top-final`` (8 threads) at commit ``e77faf3``, from synthesis, on the partition's
views written from its hold ECO (R14). Three RTL changes came first, each called for by
R12's sign-off run or R16's global routing (specification, section 7.3; interface
specification, section 10):

* a table station beside each partition's control pins, one register stage each way
  between the table master and the partition (R12: read-data OR bus -425 ps, table
  broadcast -220 ps);
* the counters register the partition's event wires before counting them (R12:
  -161 ps into the counters' increment registers);
* a south-row port's idle detector watches the north partition's feedthrough valid in
  the row channel instead of the die pin a partition height away (R16: -351.6 ps at
  global routing).

The flow is R16's: the partitions' tree climbs in the column channels, the top's clock
gate has its delay ahead of the gate, and each port's idle detector, table station and
event registers are held in a 60 um region at its partition's control pins during global
placement. Repair after global routing is on. A first attempt at commit ``2443fb4`` was
stopped at global routing (-234 ps at ``u_port0/tbl_sel``): synthesis had merged the
eight stations' equal field registers into one set at port 0's pins. Each station now
passes its fields ANDed with its own request, and the netlist has 256 ``tbl_wdata``
station registers, 32 for each partition. The top's whole sign-off run (``signoff run
signoff/kenton_hre.toml --record``) was made on the result.

.. image:: images/kenton_hre_6_final_r17.png
   :width: 700

2 Result
========

The stages gave the figures in the following table, from the flow's own logs.

=======================  ===================================================================
Stage                    Figures
=======================  ===================================================================
synthesis                8 table stations of 101 registers, 256 ``tbl_wdata`` registers
floorplan                11,403 cells held in the east column, 3,008 free; 2,650 cells in
                         the eight port regions
placement                global placement 6 minutes
clock tree               partition latency 266.4 to 329.7 ps in its slow view, mean taken
                         as 298.1 ps; partition pins 541.5 to 543.1 ps after 16 delay
                         buffers; branches balanced to a target of 840.3 ps with 60 delay
                         buffers; repair: 1,160 buffers on 1,052 long wires, 4 hold
                         buffers, setup -110.3 to -39.1 ps, hold -107.6 to -6.6 ps
global routing           0 overflow, 499,181 um; repair after it: setup -165.9 to -28.4 ps
                         (6 endpoints left), hold -4.7 ps against its 10 ps margin; 20
                         minutes
detailed routing         0 violations, 66 minutes
final report             slow setup -40.8 ps (TNS -660.8 ps), slow hold -179.2 ps, fast
                         hold -115.2 ps, on the flow's own extraction
=======================  ===================================================================

The register tree's spread was read at the tree stage on placement parasitics (slow
corner) from ``4_cts.odb``: the table master's registers 698.6 to 894.3 ps, the
counters 798.0 to 897.3 ps, the registers in the port regions (stations, idle detectors,
event registers) 781.0 to 987.9 ps, latest at the west end, and the aclk registers 851.3
to 859.3 ps. The balance script aligns each branch's mean (848.1 ps for the registers)
and leaves the spread inside a branch as the tree builder made it.

The top's whole sign-off run with ``--record`` gave the results in the following table.
It was run twice on the same database. The first run ended ``SIGNOFF FAIL``: its clocks
check had no pending row yet, and its levels check found the partition's PASS report
older than two top RTL files that the partition's bench reads (``hre_counters.sv`` and
``kenton_hre.sv``). The partition's whole run was then made again at this commit
(``make signoff-port``) beside the second top run, and rows were added for the clock
misses.

===========  ======  ==================================================================
Check        Result  Figures or cause
===========  ======  ==================================================================
drc          PASS    0 violations
lvs          PASS    no short and no open; the partition traced to its pins
routing      PASS
macros       PASS    the partition's LEF equals the one that the layout used
levels       FAIL    read ``build/signoff/hre_port_eco/report.json``, a PARTIAL report
                     left in the build folder by an earlier trial configuration, in
                     place of the partition's whole run, which ended SIGNOFF PASS at
                     this commit; that folder was removed after the run
power        PASS
ir           OPEN    VDD 1.34% (9.4 mV); VSS 23.6% (165 mV) on the south strip's top
                     rail, limit 2.0%
bench,       PASS    lines 99.8%, branches 98.7%, mutants 93.3% and 95% (control)
coverage,
mutants,
gatesim
clocks       OPEN    port registers up to 138 ps from the mean at the slow corner (51 of
                     72 over 50 ps, the idle detectors' registers); clock slew 218 ps
                     on 2 register pins at the typical corner
slack        OPEN    setup -127.9 ps (118 endpoints, 5.538 ns in all); hold -49.0 ps at
                     the fast corner (269 endpoints) and -0.4 ps at the typical corner
                     (5); slow-corner hold and every output budget met
electrical   OPEN    108 to 119 pins over the 0.32 ns slew limit, worst 0.578 ns
crossings    OPEN    the constant route bit, as before
constrained  OPEN    8 endpoints of the constant route bit
===========  ======  ==================================================================

The remaining checks (placement, size, structure, equiv, grid, parasitics, corners,
exceptions, sdc, rtl, goals) pass. The second run ends as follows: every miss but
levels is on the pending list, and levels failed on a stale report outside the
repository, which a clean checkout does not have. The run was not repeated in this
pass.

.. code-block:: text

   SIGNOFF FAIL kenton_hre (not signed off): 22 passed; failed: levels; open: crossings, ir, slack, clocks, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

3 Cause
=======

The stations did what they were for: the table broadcast and the event lines no longer
appear among the failing paths, and setup went from -425 ps to -128 ps with 118 failing
endpoints in place of 222. What is left is a register-to-register path in the top: a
station in the west columns to the table master in the east column, a die width in one
cycle, launched from the latest leaves of the register tree (987 ps at the tree stage)
and captured at the master's earliest (699 ps). The tree builder's register tree spans
the die with about 290 ps of spread, and that spread, not the wire, is the larger part of
the miss. The hold misses at the fast corner are between branches that the balance
aligned at the slow corner: the aclk branch and the table master's gated branch are
chains of delay buffers, the register tree is long wires and large buffers, and the two
scale differently between the corners. The flow's final report and sign-off disagree by
about 90 ps in setup and 130 ps in hold on the same database; both are given.

The VSS drop of 23.6% lies on one rail, y = 5.4 um, the top rail of the 6.48 um south
strip. The partitions' grid halo of 1.08 um began exactly on it (6.48 - 1.08 = 5.40, a
multiple of the 0.27 um row pitch), so pdngen cut the strip's M5 straps at 4.88 um and
the rail reached the grid only at the die's west edge and in the east column: the drop
rises from 0.8 mV at the east column to 165 mV at x = 280 um. R12 had the same grid
(same strap and via counts in the strip) with 17 cells on the strip's top row, and
passed at 1.50%; R17 placed 1,072 core-side buffers there. A halo of 0.81 um above and
below the partitions gives the rail 105 vias when pdngen is run on R17's floorplan; it
is in the committed flow after this run and has not been routed.

The flat run (``make flat`` on both sign-off runs' netlists and parasitics) gave mode
func setup -155.0 ps and hold -37.8 ps at the slow corner, setup +146.3 ps and hold
-60.5 ps at the fast corner; mode shift setup +20.6 ps and hold +9.3 ps at the slow
corner (FLAT PASS) and hold -53.4 ps at the fast corner. The skew between a column's two
partitions at their partition-to-partition paths is 32 to 80 ps against the check's
30 ps bar (R15: -67 to -193 ps).

4 Not checked here
==================

``make signoff`` was started on a fresh clone of ``e77faf3`` beside this run. It rebuilt
the partition with the same synthesized, routed and ECO netlists (``6_final.v`` equal
byte for byte) and the top through global routing with this run's figures to the digit,
and was stopped there to give the machine to this run's sign-off.

No hold ECO was made on the top; the partition's (``make port-eco``) is written for the
partition only. The scan shift simulation (all 35 chains, SCAN PASS), the SLVT share,
the channel check and the power ratio were run on this database; their figures are in
the README.
