=======================================
R07 Routed partition with its own clock
=======================================

1 Run
=====

``make port-final`` stages with 8 threads (4 for the last stage) on the commit that
registers the table response: synthesis, floorplan at 47.01%, placement, the clock
structure of R05, global routing with 10% of M4 to M6 held back, detailed routing, fill
and the final report with extracted parasitics. The partition outline is 133.224 um
square.

.. image:: images/hre_port_6_final.png
   :width: 500

2 Result
========

The stages gave the figures in the following table. Slacks are from the flow's own
reports with its constraints, slow corner for setup and fast for hold.

=======================  ===========  ===============================================
Stage                    Time         Figures
=======================  ===========  ===============================================
clock tree and repair    3 min 36 s   branches 328 to 352 ps, 3,214 hold buffers,
                                      setup -1.16 ps, hold +8.90 ps
global routing           10 min       0 overflow, 406,176 um of wire
detailed routing         77 min       0 violations after 7 iterations, 16 GB
final report             6 min        setup +7.84 ps, TNS 0, one hold path -0.08 ps
=======================  ===========  ===============================================

The final netlist holds 34,718 cells without fill and taps, 6,114 flip-flops, 12 clock
gates, 6 SRAMs and 14.7% SLVT cells. The report's clock lines read as follows.

.. code-block:: text

   clk period_min = 992.16 fmax = 1007.90
   348.66 source latency u_parser.receive_valid$_DFF_P_/CLK ^
   -6.57 target latency u_root_gate.u_icg/CLK ^

The 372 ps of skew that the report names is between a register and the root gate's
clock pin, which sits at the clock pin by design, so it bounds the gate's enable path
and not a register-to-register path.

3 Cause and fix
===============

The first routing trial of this placement ended global routing with 27 overflows at
the feedthrough pins above and below the SRAM groups, where the pins escape along the
strip between the core edge and the macros. M4 to M6 ran at 7 to 27% of their tracks,
so the capacity held back there was cut from 25% to 10%, and the overflow went to zero
in four rounds. A trial before it, with the feedthrough register held in a region
between the SRAM groups, packed the west half because the placer kept every other cell
out of the region, and it ended global routing in overflow after 30 rounds.

4 Not checked here
==================

The flow's report uses its own parasitics and constraints; the sign-off figures come
from the sign-off run of this database.
