=============================================
R23 Whole sign-off of R22's top after its ECO
=============================================

1 Run
=====

``make top-eco-only`` (8 threads) on R22's routed top at commit ``caa2915``, then the
top's whole sign-off run with ``--record`` on the ECO's variant (the default), with the
partition's report of its R21 run (``SIGNOFF PASS``, 28 checks) in the build folder. Then
``make targets``, ``make channel-wires``, ``make scan-shift-top`` and ``make power`` on
the ECO's top and the partition's routed database after its own ECO.

The ECO timed the routed top on sign-off's SS, TT and FF parasitics, swapped one cell to
SLVT (``hold18477``, ``BUFx2_ASAP7_75t_R`` to ``BUFx2_ASAP7_75t_SL``, on the core
reset's path into ``g_port[2].u_idle.pipe_clk_en``), found hold met at every corner, and
applied the swap to the routed top in a session of its own (``top_eco_swap.tcl``),
without touching a wire. A first attempt applied it in the timing session inside an
incremental global-routing session; that left the swapped cell's two nets open at
sign-off (``routing`` and ``parasitics`` failed on ``net18470`` and ``net18474``), and
the run was stopped. The picture is R22's: the ECO changes one cell's Vt.

2 Result
========

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  mutants      2 of 2 items passed
   PASS  clocks       16 of 16 items passed
   PASS  constrained  19 of 19 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS kenton_hre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

===============  ================================================================
Check            Figures
===============  ================================================================
setup            +10.9 ps slow (``release_shift[3]`` to ``g_port[2].u_idle``
                 ``pipe_clk_en``), +185.1 ps typical, +283.7 ps fast
hold             +13.9 ps slow, +15.0 ps typical, +7.3 ps fast
slew             0 pins over, worst 0.284 ns at the slow corner (limit 0.32 ns)
capacitance      0 pins over, worst 10.2 fF (limit 23.0 fF)
clocks           port skew 31.7 ps slow, 12.3 ps typical, 6.4 ps fast (limit
                 50 ps); clock slew 48.3 ps (limit 60 ps)
drc              0 markers, 258 rules
ir               VDD 1.31%, VSS 1.48% (limit 2%), 174.3 mW in the block
SLVT share       16.0% partition, 6.5% top, 15.1% design (limit 32%)
channel wires    0 nets in each of the six column channels
scan shift       all 35 chains, 0 errors; top chains of 1,509, 1,510 and 128
power ratio      5.00% (15.6 of 311.6 mW, typical corner, workload phases)
===============  ================================================================

3 Open
======

The top and the partition each end ``SIGNOFF PASS``, but the design is not signed off:
flat timing of all nine netlists (``make -k flat`` on R23's sign-off folders) fails in
mode func: setup -20.0 ps at the slow corner on the core reset from
``u_core_reset.release_shift[3]`` into ``u_port0``'s reset register (2 endpoints), hold
-15.4 ps at the fast corner on ``rx7_valid`` into ``u_port6``'s feedthrough valid
register, and partition-to-partition skew of 38.8 to 49.1 ps (slow) and 30.3 to 39.8 ps
(fast) against the 30 ps bar. Mode shift passes at both corners. And this chain of stages has not run as one ``make signoff`` from a clean
checkout. The ECO session reads the fast hold 2.5 ps lower than sign-off (4.77 against
7.28 ps), because it loads the three corners in one session.
