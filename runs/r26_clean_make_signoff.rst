=====================================================================
R26 Clean make signoff to its end, with delay cells in the top's ECO
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8`` from a clean clone of commit ``3773a92``, with ``build`` an
empty folder, started at 12:47 and ended at 17:02 (254 minutes), the first ``make
signoff`` to run to its end since R18. The commit adds the delay-cell step to the top's
ECO (R25) and builds the hand-off views beside the top's sign-off and the final checks.
The target exits non-zero because the top's sign-off and flat timing fail (section 3).

Stages, by the time stamps of their results and logs:

=====================================  ==============  ======================================
Stage                                  Time            Result
=====================================  ==============  ======================================
partition, synthesis to routed GDS     12:47 to 13:35  0 routing violations
partition hold ECO and views           13:35 to 13:41
partition sign-off (beside the top)    13:41 to 13:56  ``SIGNOFF PASS``, 28 checks, recorded
top, synthesis to routed GDS           13:41 to 14:50  0 routing violations
top ECO                                14:50 to 15:58  45 cells added, 1 resized, detailed
                                                       routing 61 minutes, no violation left
top sign-off (views beside it)         15:58 to 16:36  ``SIGNOFF FAIL``: slack (hold), recorded
final checks, views                    16:36 to 17:02  see section 3
=====================================  ==============  ======================================

The routed top before the ECO is the same as R24's: the ECO's first timing and the
resizer's repair read the same figures (-31.8 ps on
``g_port[2].u_idle.remaining[6]``), and the delay-cell step placed the same cells as in
R25.

2 Sign-off
==========

Partition ``hre_port``: ``SIGNOFF PASS``, 28 checks passed (setup +7.8 ps, hold
+5.5 ps), recorded.

Top ``kenton_hre``: ``SIGNOFF FAIL``, 28 checks passed, ``slack`` failed, recorded
(``runs/signoff.csv``)::

    FAIL  slack        28 of 30 items passed, 126 s
        fail hold/func/FF: -0.009048 ns (at least 0), rx7_valid to u_port6/ft_in[512]; 3 of 15265 endpoints miss, by 0.02374 ns in all
        fail hold/shift/FF: -0.009048 ns (at least 0), rx7_valid to u_port6/ft_in[512]; 3 of 15265 endpoints miss, by 0.02374 ns in all

Worst hold at the fast corner: ``u_port6`` -9.0 ps, ``u_port4`` -8.2 ps, ``u_port0``
-6.4 ps (each ``ft_in[512]``), ``u_port2`` +0.4 ps, the idle detectors from +4.0 ps.
Typical and slow hold pass. Setup +3.9 ps (R24: +7.7 ps). Port skew 34.7 ps, clock
skew 56.2 ps, clock slew 53.0 ps (0 of 3,147 pins over 60 ps), IR drop 1.48%, DRC 0,
LVS, routing, electrical, clocks, SDC, constraints and exceptions pass; mutants 96.7% and
95%, coverage 99.8% and 98.7%.

3 Final checks and views
========================

===============================  ============================================================
Check                            Result
===============================  ============================================================
flat timing, func slow           timing passes (setup +2.0 ps, hold +18.6 ps); skew fails,
                                 33.9 to 51.0 ps against 30 ps
flat timing, func typical        timing passes (setup +171.7 ps, hold +3.5 ps); skew fails,
                                 32.3 to 44.7 ps
flat timing, func fast           **hold -12.0 ps** (34.3 ps in all); skew fails, 30.4 to
                                 39.6 ps
flat timing, shift               passes at all three corners (skew 17.0 to 23.2 ps)
four-state reset                 ``FOURSTATE PASS``
SLVT share                       partition 16.0%, design 14.9% (limit 32%), pass
utilization                      47.01% at the floorplan, pass
channels, latency                pass
channel wires                    pass, no top wire in a column channel
scan shift, top                  pass (35 chains)
power ratio                      4.99% of full load (limit 15%), pass
hand-off views                   ``VIEWS PASS``, both levels, two modes, three corners;
                                 both failing cases fail as they should
===============================  ============================================================

4 Picture
=========

``runs/images/kenton_hre_6_final_r26.png``: the routed top after its ECO, written by the
flow's final report.

5 Open
======

* Top hold at the fast corner, -9.0 ps on three north partitions' ``ft_in[512]``, and
  flat hold -12.0 ps on the same pins: the partition's route-field clock gate takes that
  pin as its enable on the tree's second level (R25, section 3).
* Partition-to-partition skew in flat timing, mode func, at every corner.
