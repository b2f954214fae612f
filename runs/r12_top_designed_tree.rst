=====================================================
R12 Top with a designed partition tree, and sign-off
=====================================================

1 Run
=====

``make top-final`` (8 threads) from synthesis on the partition's views written from its
routed database, so that the top is laid out against the final LEF. The partitions'
clock branch is the designed tree of the specification (section 8.4) in place of the
tree builder's, its eight pins trimmed to the latest by ``BUFx2`` delay buffers, and
repair after the tree leaves no signal wire longer than 100 um. Routing continues
without repair after global routing. After R14, the GDS was merged again with the
partition's ECO layout, and the top's whole sign-off run (``make signoff-top``, 10
threads) was made on it.

.. image:: images/kenton_hre_6_final_r12.png
   :width: 700

2 Result
========

The stages gave the figures in the following table, from the flow's own logs.

=======================  ===================================================================
Stage                    Figures
=======================  ===================================================================
clock tree               partition pins 490.4 to 554.1 ps before trimming, 552.1 to
                         559.8 ps after (12 delay buffers); branches balanced to a target
                         of 853.4 ps with 74 delay buffers (R09: pins 417 to 562 ps in trial,
                         374 to 669 ps routed)
repair at the tree       1,203 buffers on 1,001 long wires; setup -340.8 to -168.6 ps, hold
                         -80.0 to -23.9 ps
global routing           0 overflow, 3 minutes
detailed routing         0 violations after 4 iterations, 70 minutes
final report             slow setup -110.7 ps (TNS -18,006 ps), fast hold -22.7 ps (TNS
                         -335.8 ps), 103,142 top cells with fill
=======================  ===================================================================

The top's whole sign-off run (10 threads, 73 minutes beside other runs) gave the results
in the following table.

===========  ======  ==================================================================
Check        Result  Figures or cause
===========  ======  ==================================================================
drc          PASS    0 violations in 342 windows
lvs          PASS    no short and no open; the partition traced to its pins
routing      PASS
macros       PASS    the partition's LEF equals the one that the layout used
levels       PASS    the partition's whole run ends SIGNOFF PASS (R14)
power, ir    PASS    174.3 mW; 1.50% (10.5 mV) drop with the bump model, limit 2.0%
bench,       PASS    lines 99.8%, branches 98.6%, mutants 93% and 95% (control)
coverage,
mutants,
gatesim
clocks, sdc  PASS    skew at the top's port registers 6 ps
slack        OPEN    setup -425 ps (222 endpoints), hold -162 ps at the fast corner
                     (4,185 endpoints) and -96 ps at the slow corner
electrical   OPEN    97 to 109 pins over the 0.32 ns slew limit, worst 0.87 ns
crossings    OPEN    the constant route bit, as before
constrained  OPEN    8 endpoints of the constant route bit
record       FAIL    ``runs/signoff.csv`` had no row of the top
===========  ======  ==================================================================

The remaining checks (placement, size, structure, equiv, grid, parasitics, corners,
exceptions, rtl, goals) pass. The verdict was ``SIGNOFF FAIL`` with 25 checks passed,
failed only on the record. The same run again with ``--record``, which wrote the top's
rows into ``runs/signoff.csv``, ends as follows.

.. code-block:: text

   SIGNOFF OPEN kenton_hre (not signed off): 25 passed; open: crossings, slack, electrical, constrained; not applicable: frozen, antenna, rebuilt, faults, record

3 Cause
=======

The tree stage shows the trimmed pins within 8 ps, but the router took every north pin's
wire round its partition through the nearest column channel (about 275 um on M2 to M4),
so the routed pins part again. The top's clock gate captures its enable at the clock pin
while the enable is launched at the full latency, and the idle detectors were all placed
in the east column, 500 um from the partitions' root gates that their ``pipe_clk_en``
feeds. R13 tried the fixes for these three. The table broadcast and the read-data OR bus
still cross the die in one cycle with 840 ps of clock latency at each end, against which
the 5% derate counts, and the receive inputs' hold, which the flow's report puts at
-22.7 ps, reads far worse in sign-off.

4 Not checked here
==================

The routed pins' spread was not measured by the flow, only in flat timing (R15). The
slew misses were not read net by net.
