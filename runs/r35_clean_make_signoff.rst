=======================================================================
R35 Clean make signoff with the top's M7 grid aligned to the partitions
=======================================================================

1 Run
=====

A clean clone of ``2d404a9`` with ``build`` an empty folder, ``make signoff
NUM_CORES=14`` from 10:03, not moved on and not continued by hand. The commit differs
from R34's ``8fdcda5`` in the top's grid script alone: the M7 straps stand 5.636 um
apart for each rail, a 24th of the partitions' 135.264 um pitch, with a VSS strap
0.4 um west and a VDD strap 0.4 um east of each partition's centre column (R34,
section 4). M8, M9 and the bump feed points are unchanged.

=======================================  ==============  ===================================
Stage                                    Time            Result
=======================================  ==============  ===================================
partition, synthesis to views            10:03 to 10:58  the same database as R34's
partition sign-off (beside the top)      10:58 to 11:05  ``SIGNOFF PASS``, 28 checks
top, synthesis to routed GDS             10:58 to 12:09  0 overflow, 0 routing violations
top ECO, report, GDS                     12:09 to 12:17  4 trim swaps, hold met, no wire
                                                         changed
top sign-off                             12:18 to 12:49  ``SIGNOFF FAIL`` on the pending
                                                         row alone, 28 checks pass
hand-off views (beside the sign-off)     12:20 to 12:26  ``VIEWS PASS``
final checks, views case                 12:49 to 13:11  every check passes
top sign-off again at ``70b8edf``        13:14 to 13:38  ``SIGNOFF PASS``, 29 checks
flat timing and interfaces at            13:45 to 13:54  ``FLAT PASS`` in all six runs
``70b8edf``
release sign-off at ``70b8edf``          13:45 to 14:24  ``SIGNOFF PASS``, both levels
=======================================  ==============  ===================================

The target ended at 13:11 with exit status 2, from the top's sign-off alone. That run
passed static IR drop (VDD 1.70%, VSS 1.75%) and failed the item ``pending/*``: the row
``kenton_hre:ir`` of ``signoff/pending`` had nothing left under it. Commit ``70b8edf``
empties the pending list and changes no other input of the sign-off, and ``make
signoff-top`` ran again on the same databases in the same clone, moved on to that
commit: ``SIGNOFF PASS``, 29 checks, recorded in ``runs/signoff.csv``, with the same
figures as the first run.

2 Partition
===========

The partition's stages repeated R34's exactly at 14 threads: its sign-off figures are
R34's to the last digit (``runs/signoff.csv``), and its picture is R34's
(``runs/images/hre_port_6_final_r34.png``). ``SIGNOFF PASS``, 28 checks: setup
+31.0 ps, hold +5.2, +14.0 and +14.9 ps at the fast, typical and slow corners, static IR
drop 0.63% at 69.0 mW, mutants 96.7% and 85% of control (survivors 18, 98, 101, 108).

3 Top
=====

The grid changes the top's M7, so the top was placed, routed and repaired anew. Global
routing used 0.83% of M7 (R34 0.87%) with no overflow on any layer, and detailed
routing ended with 0 violations. The ECO read the routed top on sign-off's parasitics
at setup +0.11 ps at the slow corner and hold +15.67 ps at the fast corner. Its clock
trim took the eight partition clock pins from 15.1 to 7.9 ps of spread at the slow
corner by four Vt swaps, which raised setup to +11.49 ps and left hold untouched, so
no hold cell was added and no wire changed.

=================================  ==========================  ======================
Check                              R35                         R34
=================================  ==========================  ======================
setup, slow corner                 +11.5 ps, ``g_row[1]``      +16.2 ps
                                   station write data to
                                   ``g_station[1]``'s
                                   ``tbl_wdata[26]``
setup, mode shift, slow            +81.6 ps                    +86.2 ps
hold, fast, typical, slow          +15.7, +28.9, +25.5 ps      +19.8, +30.1, +29.6 ps
port skew, clock skew, slew        23.1 ps, 48.3 ps, 46.4 ps   23.7 ps, 50.6 ps, 52.7 ps
power                              573.8 mW at full load,      573.3 mW
                                   552.3 mW of it in the
                                   eight partitions
static IR drop                     **VDD 1.70% (11.9 mV) at    VDD 2.29%, VSS 2.51%
                                   u_port4, VSS 1.75%          (17.5 mV)
                                   (12.3 mV) at u_port1**,
                                   limit 2.0%
DRC, routing                       0 markers outside the       the same
                                   stock classes, 0
                                   violations
top's own cell area                4,105.8 um2                 4,004.0 um2
mutants, coverage                  93.3% and 95% of control    the same
                                   (survivors 21, 30 and 98);
                                   lines 99.8%, branches
                                   98.7%
=================================  ==========================  ======================

The drop is the one that a trial beside the run predicted: the same grid laid again by
pdngen on a copy of R34's routed top (``scripts/ir_trial_regrid.tcl``, which writes
that copy byte for byte again at ``2d404a9``), for the IR check only, read VDD 1.70%
and VSS 1.75% (``signoff run --only power,ir``, 10:05 to 10:13). The worst points are still the
centres of ``u_port4`` (VDD) and ``u_port1`` (VSS), where the check feeds each
partition's current, now directly under a strap of each rail.

The picture of the routed top after its ECO is
``runs/images/kenton_hre_6_final_r35.png``. It draws the M5 and M6 straps, not M7.

4 Flat timing and final checks
==============================

``make flat`` in the target's final checks, at ``2d404a9``, on the sign-off folders of
both levels:

==============  ============  ===========  =========================================
Mode, corner    Setup (ps)    Hold (ps)    Partition-to-partition skew, worst (ps)
==============  ============  ===========  =========================================
func slow       +11.5         +22.5        21.8
func typical    +190.4        +15.3        18.8
func fast       +237.8        +7.7         -20.2
shift slow      +82.3         +25.5        9.3
shift typical   +329.4        +18.3        -6.1
shift fast      +457.5        +10.8        -8.6
==============  ============  ===========  =========================================

Every run ends ``FLAT PASS`` and ``SKEW PASS`` (bar 30 ps). Setup across partitions is
+17.1 ps at the slow corner.

``make flat`` ran again at ``70b8edf``, 13:45 to 13:50, on the same sign-off folders
(the top's from its second sign-off run). That commit reads the parasitics before the
constraints, as sign-off does, so the SDC's reference register, the one nearest the
clock's mean arrival, is chosen on extracted clock wires (``c22d24a``):

==============  ============  ===========  =========================================
Mode, corner    Setup (ps)    Hold (ps)    Partition-to-partition skew, worst (ps)
==============  ============  ===========  =========================================
func slow       +5.3          +22.5        21.8
func typical    +193.9        +15.3        18.8
func fast       +247.5        +7.7         -20.2
shift slow      +80.3         +25.5        9.3
shift typical   +318.3        +18.3        -6.1
shift fast      +453.7        +10.8        -8.6
==============  ============  ===========  =========================================

Every run again ends ``FLAT PASS`` and ``SKEW PASS``. The worst setup paths at the slow
corner are now the receive valids of the north partitions, ``rx2_valid`` (+5.3 ps) and
``rx4_valid`` (+6.7 ps) into the parser's flit edge register, as in R31 and R34
(+16.2 ps there); hold and skew are unchanged. These are the figures of release 1.2.

The other final checks: ``FOURSTATE PASS``; ``SLVT PASS`` (16.3% in the partition,
5.8% in the top's own cells, 15.1% over the design); ``UTILIZATION PASS`` (46.97% at the
floorplan, 51.61% routed); ``CHANNELS PASS``; ``LATENCY PASS`` (10 cycles on every
port); ``CHANNEL WIRES PASS``; ``SCAN PASS`` for all 35 chains through the routed top
(chains 4p of 1,528 flip-flops, 4p+1 to 4p+3 of 1,529, 32 of 1,509, 33 of 1,511 and 34
of 129, 0 errors). The hand-off views read back with ``VIEWS PASS`` at every mode and
corner of both levels, and every one of the 720 feed points of each rail lies on a
supply pin of the top's LEF. ``POWER PASS``: standard cells idle 15.8 mW, 5.07% of the
312.0 mW at full load, at the typical corner. The views' failing cases failed as they
must.

5 Interfaces
============

``make flat-interfaces port-interfaces`` ran at ``70b8edf`` after the flat runs, 13:50
to 13:54, on the same folders. Every group and bus passes in flat timing; the tightest
is the receive group at +5.3 ps for setup. The partition alone now reads hold at the
fast corner of +6.5 ps on the receive inputs and +5.3 ps on the feedthrough inputs
(R34, with the constraints read first: +3.8 and +2.6 ps), against +5.2 ps in its
sign-off; the 0.1 ps left is not traced.

That run put the segment of the odd ports' receive bus into F1 at 330 ps in columns 1
and 2, against about 145 ps in the others. The worst paths there are data bit 242
(``rx3_data[242]``, ``rx5_data[242]``): the die pin's input buffer drives 12 um of wire
into the partition, whose first cell on that input is a hold delay cell of 230 ps
(``hold9780``, read in a flat report of the path). The report ended each segment at the
output of the receiver's first cell, not at its input as the specification's bus
table says, so every segment into a partition or station carried that cell.
``scripts/flat_interfaces.tcl`` now lists the cells' input pins in its path reports
and ends the segment at the first input inside the receiver (``d1ca4c2``). ``make flat-interfaces``
ran again with it on the same folders, 14:38 to 14:42: every slack is unchanged, and
the segments into a partition or station are about 60 to 230 ps shorter (into F1 from the
die pin 86.3 to 100.4 ps). The groups' and buses' figures in the specification,
sections 11 and 12, come from this second run, and the bus table was printed by
``scripts/bus_table.py`` from its logs.

A release sign-off, ``signoff run --release`` of each level at ``70b8edf`` with its own
``--out``, ended ``SIGNOFF PASS`` at both levels: the partition with 29 checks (13:45
to 13:53), ``record`` among them, and the top with 30 (13:57 to 14:24), with the same
figures as the recorded runs.

6 Derates in the top's views
============================

The integration notes' statement that the Liberty views carry no on-chip variation
rested on R26's database. ``make views-derates`` (``ece27ff``) ran on R35's folders on
2026-12-25: it wrote the top's slow view again from the routed top and its slow
parasitics with every ``set_timing_derate`` line taken out of the SDC, and compared it
with the flow's own slow view of R35.

::

    VIEWS DERATES SAME: the slow view without derates equals .../kenton_hre_abstract/results/asap7/kenton_hre/base/kenton_hre_slow.lib

Its case, with the fast view as the reference, ended ``VIEWS DERATES DIFFER: 78486
lines differ`` and failed, as it must.

7 Not checked
=============

The top's picture does not show the M7 straps. Their positions were read from R35's
final top database instead: 100 straps a rail, and at every partition's centre column
a VSS strap centred 0.4 um west and a VDD strap 0.4 um east of it. The partition was
not laid out in a new way, so its hold margin at the fast corner stays +5.2 ps, under
the +5.5 ps that the closure plan keeps.
