=====================================================================
R29 Clean make signoff: the partition's ECO routes every net anew
=====================================================================

1 Run
=====

A clean clone of ``ed87daa`` with ``build`` an empty folder on a new machine:
``make port-final NUM_CORES=8`` from 02:57, then ``make signoff NUM_CORES=8`` in the same
clone from 03:38, which found the partition's stages up to date and went on from its
hold ECO. Before the ECO began, the clone was moved on to ``b775481``, whose only change
is the ECO's routing (``flow/scripts/port_hold_eco.tcl``, which no earlier stage
reads): every signal net is routed anew from its global routing guides and the clock
nets keep their wires, in place of lending the other nets to the router as fixed
shapes. At 04:14 it was moved on to ``00e0389``, which empties ``signoff/pending``; the
partition's sign-off run had read the old list at its start, so it failed on the
pending row alone (the row had nothing under it) and was run again by hand with the
empty list on the same database (``make signoff-port``, 04:24 to 04:38). Every other
step is the target's own.

=======================================  ==============  ===================================
Stage                                    Time            Result
=======================================  ==============  ===================================
partition, synthesis to routed GDS       02:57 to 03:38  0 routing violations
partition ECO, report, GDS               03:40 to 04:11  7 delay cells, 1 slew buffer
partition views                          04:11 to 04:13  three corners, one a session
partition sign-off (beside the top)      04:13 to 04:23  ``SIGNOFF FAIL``: stale pending row
partition sign-off again, by hand        04:24 to 04:38  ``SIGNOFF PASS``, 28 checks
top, synthesis to routed GDS             04:13 to 05:30  0 routing violations
top ECO, report, GDS                     05:32 to 06:36  47 hold buffers, every net rerouted
top sign-off                             06:37 to 07:03  ``SIGNOFF PASS``, 29 checks
hand-off views (beside the sign-off)     06:37 to 07:03  ``VIEWS PASS``
final checks, views case                 07:03 to 07:27  see section 5
=======================================  ==============  ===================================

The target ended at 07:27 with exit status 2, from the partition's first sign-off run
and from the flat skew check; the views' failing case failed as it must.

2 Partition
===========

The ECO, from ``6_0_hold_eco.log`` (sign-off's parasitics of the routed partition, then
the ECO's own extraction after routing):

=============================  =====================================================
Step                           Result
=============================  =====================================================
timing before                  hold +3.01 ps (fast), setup +31.19 ps (slow)
hold endpoints under 6 ps      7, one ``HB1xp67_ASAP7_75t_R`` each
slew                           1 net with 7 loads over 288 ps, one
                               ``BUFx4_ASAP7_75t_R`` at its driver (loads now 105
                               to 131 ps)
routing                        34,319 signal nets routed anew, 753 clock nets kept,
                               0 violations after 24 min 54 s at 8 threads
timing after                   hold +5.75 ps, setup +30.75 ps; 0 antenna violations
=============================  =====================================================

The partition's sign-off run (``make signoff-port``, recorded): ``SIGNOFF PASS``, 28
checks passed. Setup +30.8 ps (slow), hold +5.8 ps (fast; +20.9 slow, +13.9 typical),
port skew 35.3 ps, clock slew 27.9 ps, static IR drop 0.37% (2.6 mV), 0 routing
violations and 0 DRC markers outside the 14 rules that stock blocks break, cell area
5,325.5 um2, 20.7 mW. The routing check, which found 3 end-of-line markers on M4 in R28,
passes.

3 Top
=====

The ECO's timing on sign-off's parasitics of the routed top (ps):

==========================  =============  ==============  ============
Step                        setup, slow    hold, typical   hold, fast
==========================  =============  ==============  ============
before                      -0.80          +24.53          +15.89
after 4 Vt swaps            +16.23         +24.53          **-5.28**
after the ECO, routed       +12.58         +28.89          +18.20
==========================  =============  ==============  ============

The setup swaps (``g_port[0].u_idle.remaining[2]`` and three others to a faster Vt)
broke hold on a scan input, ``g_port[0].u_counters.increment[0][0]/SI``, at the fast
corner, so the stage went on to the hold repair: 47 buffers from the resizer at the
flow's 20 ps hold margin, no delay cell from its own step, then every signal net routed
anew (48,759 nets, 539 clock nets kept) with 0 violations after 54 minutes at 8
threads, beside the partition's sign-off and the trial R30. The third row is the ECO's
own extraction.

The top's sign-off run (recorded): ``SIGNOFF PASS``, 29 checks passed, ``levels``
among them on the partition's passing report.

=================================  =====================================================
Check                              R29 (R28)
=================================  =====================================================
setup, slow corner                 +18.7 ps (+22.3)
hold, slow, typical, fast          +25.0, +28.9, +18.2 ps (fast +15.4)
port skew, clk                     31.9 ps
clock skew, clock slew             52.8 ps, 50.4 ps
static IR drop                     1.48% (10.4 mV), 174.5 mW in the block
DRC, routing                       0 markers outside the stock classes, 0 violations
top's own cell area                4,194.4 um2
mutants, coverage                  96.7% and 95% of control; lines 99.8%, branches
                                   98.7%
=================================  =====================================================

The picture of the routed top is ``runs/images/kenton_hre_6_final_r29.png``.

4 Flat timing
=============

``make flat`` in the target's final checks, on the sign-off folders of both levels:

==============  ============  ===========  =========================================
Mode, corner    setup WNS     hold WNS     partition-to-partition skew (bar 30 ps)
==============  ============  ===========  =========================================
func, slow      +7.3 ps       +20.9 ps     **FAIL**: core -35.3 to -39.5 ps, ft
                                           +27.9 to +32.2 ps
func, typical   +184.3 ps     +13.9 ps     **FAIL**: core -30.8 and -33.1 ps
func, fast      +240.7 ps     +6.7 ps      pass, worst -27.5 ps
shift, slow     +55.9 ps      +25.0 ps     pass, worst +5.6 ps
shift, typical  +291.6 ps     +18.6 ps     pass, worst -4.1 ps
shift, fast     +425.8 ps     +10.7 ps     pass, worst -5.2 ps
==============  ============  ===========  =========================================

Setup and hold pass in both modes at every corner. The worst core-bus pairs at every
corner run from ``u_crc.out_route_status[2]`` to the next partition's
``u_feedthrough.feed_route_fields[18]``; the worst feedthrough-bus pairs from
``u_feedthrough.feed_data[168]`` to the next partition's ``u_parser.receive_data[168]``.
Read on sign-off's parasitics of the routed partition at the slow corner (a probe
outside the target, latest clock arrival, ps): the receive registers take their clock
at 319 to 326, the feedthrough registers at 294 to 339 (most at 297 to 308), the
core-side data registers at 304 to 317 and the route-status registers up to 340. At the
tree stage, on placement parasitics, the first three lay within 11 ps of each other.
The top's eight partition clock pins lay within 9.5 ps (R30, section 3). Trial R30
trims both on sign-off's parasitics.

5 Final checks and views
========================

=========================================  ============================================
Check                                      Result
=========================================  ============================================
four-state reset simulation                ``FOURSTATE PASS``
SLVT share                                 16.2% partition, 5.4% top's own, 15.0%
                                           design (limit 32%)
utilization                                47.01% at the floorplan, 51.49% routed
channels                                   2.040 um between columns, 11.976 um between
                                           rows, aspect 1.892
latency                                    10 cycles on every port, spread 0
top wires in column channels               0 in each of the six
scan shift through the routed top          35 chains, 0 errors, with the routed
                                           partition in every instance
power ratio                                idle 5.09% of full load (15.8 of 310.9
                                           mW), limit 15%
hand-off views                             ``VIEWS PASS``: both levels read back in
                                           OpenROAD at every mode and corner
=========================================  ============================================

6 Worst paths, mode func
========================

From the sign-off runs' ``slack`` check (``build/signoff/*/report.json``), slack in ns:

::

    hre_port   setup/func/SS   0.030751 ns (at least 0), stage_pending[6]$_SDFF_PP0_/QN to gen_lane[1].u_lookup.u_route1.u_mem/ce_in
    hre_port   hold/func/SS    0.020903 ns (at least 0), u_crc.partial_crc[41]$_DFFE_PP_/QN to u_rewrite.rewrite_data[46]$_DFFE_PP_/SI
    hre_port   setup/func/TT   0.17615 ns (at least 0), pipe_clk_en to u_root_gate.u_icg/ENA
    hre_port   hold/func/TT    0.013931 ns (at least 0), u_crc.partial_crc[41]$_DFFE_PP_/QN to u_rewrite.rewrite_data[46]$_DFFE_PP_/SI
    hre_port   setup/func/FF   0.25216 ns (at least 0), pipe_clk_en to u_root_gate.u_icg/ENA
    hre_port   hold/func/FF    0.005752 ns (at least 0), u_rewrite.rewrite_data[414]$_DFFE_PP_/QN to u_crc.partial_route_status[7]$_SDFF_PP0_/SI
    kenton_hre setup/func/SS   0.01867 ns (at least 0), rx6_valid to g_port[6].u_idle.remaining[0]$_DFFE_PP_/D
    kenton_hre hold/func/SS    0.025038 ns (at least 0), g_station[7].u_station.master_ack$_SDFF_PN0_/QN to g_row[1].u_row.master_ack[3]$_SDFF_PN0_/D
    kenton_hre setup/func/TT   0.2024 ns (at least 0), rx6_valid to g_port[6].u_idle.remaining[0]$_DFFE_PP_/D
    kenton_hre hold/func/TT    0.028893 ns (at least 0), g_station[7].u_station.master_ack$_SDFF_PN0_/QN to g_row[1].u_row.master_ack[3]$_SDFF_PN0_/D
    kenton_hre setup/func/FF   0.30247 ns (at least 0), rx6_valid to g_port[6].u_idle.remaining[0]$_DFFE_PP_/D
    kenton_hre hold/func/FF    0.0182 ns (at least 0), u_table_master.tbl_addr[4]$_DFFE_PP_/QN to g_port[0].u_counters.count_low[25]$_SDFF_PN0_/SI
