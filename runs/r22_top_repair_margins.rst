==========================================================
R22 Top with repair margins, and its ECO by Vt swaps alone
==========================================================

1 Run
=====

``make top-final`` (8 threads) at commit ``d57487e``, R21's flow with two changes: setup
is repaired to a 40 ps margin over the flow's estimates (``SETUP_SLACK_MARGIN``), and the
slew and capacitance margins of the repairs rise from 15% to 20%. The partition is R18's,
whose own sign-off run, made again with ``--record`` in R21's build folder, ends
``SIGNOFF PASS`` (28 checks, setup +7.8 ps, hold +5.5 ps). The routed top then had a
whole sign-off run with ``--record`` (``-D variant=base``, the default at that commit).

The top's ECO (``make top-eco-only``) then ran on it at commit ``876e8c9``, timed on
sign-off's SS, TT and FF parasitics. It now mends setup misses by Vt swaps alone, which
keep every cell's footprint and pins, and routes nothing when hold is met at every
corner. A first attempt stopped with signal 11 in the global router's ``addDirtyNet``
during the first swap; the swaps now run inside an incremental global-routing session.

.. image:: images/kenton_hre_6_final_r22.png
   :width: 700

2 Result
========

=======================  ===================================================================
Stage                    Figures
=======================  ===================================================================
clock tree               after repair: setup -0.8 ps, hold -25.2 ps on placement parasitics
                         (R21: -33.8 and +6.5); only 2 hold buffers, since the 40 ps setup
                         margin barred hold buffers on the receive paths
global routing           0 overflow; after repair setup +22.3 ps and hold -21.6 ps (margin
                         included) on its estimates, 20 hold buffers
detailed routing         0 violations
channel wires            0 nets in each column channel, 23 M7 pieces over partitions
=======================  ===================================================================

The routed top's whole sign-off run (``SIGNOFF FAIL``, 27 checks passed; slack and
electrical failed on the pending rows that R21 had left, below):

.. code-block:: text

   FAIL  slack        29 of 31 items passed
         fail setup/func/SS: -0.005252 ns, u_core_reset.release_shift[3] to
              g_port[2].u_idle.pipe_clk_en; 1 of 15267 endpoints miss
         fail pending/hold/*: nothing fails under the pending row: remove the row
   FAIL  electrical   13 of 14 items passed
         fail pending/slew/*: nothing fails under the pending row: remove the row
   PASS  clocks, constrained, crossings, drc, ir, lvs, levels, goals and the rest

===========  ==================================================================
Check        Figures (R21 in brackets)
===========  ==================================================================
setup        -5.3 ps at the slow corner, 1 endpoint (-43.7 ps, 19 endpoints)
hold         +13.9 ps slow, +15.0 ps typical, +7.3 ps fast (+19.0, +16.5, +6.4)
slew         0 pins over, worst 0.284 ns at the slow corner (1 pin over)
clocks       port skew 31.7 ps slow, 12.3 ps typical, 6.4 ps fast; clock slew
             48.3 ps
drc          0 markers
ir           VDD 1.31%, VSS 1.48%, with 174.3 mW in the block
===========  ==================================================================

The ECO on sign-off's parasitics:

.. code-block:: text

   top_eco: before the repair, on sign-off's parasitics
     corner      setup WNS    setup TNS     hold WNS     hold TNS
     slow            -5.25        -5.25        13.90         0.00
     typical        148.46         0.00        15.02         0.00
     fast           197.76         0.00         4.77         0.00
   top_eco: 1 cells swapped to a faster Vt
   top_eco: after the Vt swaps
     slow             7.22         0.00        13.90         0.00
   top_eco: hold met at every corner on sign-off's parasitics (worst 4.77 ps), no routing change

The ECO session reads the fast hold 2.5 ps lower than sign-off does (4.77 against 7.28
ps); it loads three corners at once with the partition's views of each. The whole
sign-off run of the ECO's top is recorded in R23.

3 Cause
=======

The margin of 40 ps took the core reset's fan-out from -43.7 ps to -5.3 ps at sign-off,
and the 20% slew margin cleared the last slew pin. The last endpoint is the idle detector
of port 2 in the north strip, at the end of the reset's tree. Hold repair before routing
was held back by the setup margin on the receive paths (2 hold buffers at the tree stage
against 473 in R21), and yet sign-off reads hold met at every corner.
