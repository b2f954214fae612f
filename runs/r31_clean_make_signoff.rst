=====================================================================
R31 Clean make signoff with the partition's clock trim
=====================================================================

1 Run
=====

A clean clone of ``1c3c487`` with ``build`` an empty folder on a new machine (every
earlier database was gone), ``make signoff NUM_CORES=10`` from 08:45, not moved on and
not continued by hand. The commit adds the partition's clock trim on the buses'
register pairs to its ECO (specification, section 11) and times the ECO's hold
endpoints at the slow corner as well as the fast one. The top's ECO includes the pin
trim by Vt swaps of trial R30, which no full run had used before. Beside the run, a CI
rehearsal ran on a clean clone of the same commit with an empty HOME (passed, 35
minutes) and, after the partition's sign-off, ``make port-interfaces`` on its folder.
Two earlier trials of the same ECO on copies of R29's routed partition were lost with
the machine that ran them, in their detailed routing; they gave no figure and have no
row.

=======================================  ==============  ===================================
Stage                                    Time            Result
=======================================  ==============  ===================================
partition, synthesis to routed GDS       08:45 to 09:59  0 routing violations
partition ECO, report, GDS               10:04 to 11:13  4 trim moves, 102 delay cells, 1 slew
                                                         buffer, every signal net rerouted
partition views                          11:13 to 11:14  three corners, one a session
partition sign-off (beside the top)      11:14 to 11:28  ``SIGNOFF PASS``, 28 checks
top, synthesis to routed GDS             11:15 to 13:36  0 routing violations
top ECO, report, GDS                     13:36 to 13:48  3 trim swaps, 1 setup swap, no
                                                         routing change
top sign-off                             13:48 to 14:38  ``SIGNOFF PASS``, 29 checks
hand-off views (beside the sign-off)     13:48 to 14:17  ``VIEWS PASS``
final checks, views case                 14:38 to 15:13  see section 5
=======================================  ==============  ===================================

The target ended at 15:13 with exit status 2, from the flat timing run in mode func at
the slow corner alone (setup, section 4); the views' failing case failed as it must.

2 Partition
===========

The ECO, from ``6_0_hold_eco.log`` (sign-off's parasitics of the routed partition,
then the ECO's own extraction after routing):

=============================  =====================================================
Step                           Result
=============================  =====================================================
timing before                  hold +3.01 ps, setup +31.19 ps
clock trim                     1,630 bus registers in 4 groups behind 14 delay
                               buffers; worst pair -38.6 ps slow before, 4 moves:
                               ``clock_delay_245081`` ``BUFx4_L`` to ``HB3xp67_SL``,
                               ``clock_delay_225079`` ``BUFx4_L`` to ``HB2xp67_SL``,
                               ``clock_delay_245081`` to ``HB3xp67_L``,
                               ``clock_delay_305087`` ``BUFx4_L`` to ``HB1xp67_R``;
                               worst pair after: +18.5 ps slow
                               (``u_crc.out_data[337]`` to
                               ``u_feedthrough.feed_data[337]``), -13.8 ps fast
                               (``u_crc.out_route_status[2]`` to
                               ``u_feedthrough.feed_route_fields[18]``)
timing after the trim          hold -6.99 ps, setup +31.23 ps
hold endpoints under 6 ps      102 at the slow or fast corner, one delay cell each
slew                           1 net over 288 ps, one ``BUFx4_ASAP7_75t_R``
placement                      106 cells legalised, largest move 1.1 um
routing                        34,224 signal nets routed anew, 748 clock nets kept,
                               0 violations after 55 min at 10 threads (R29: 25 min
                               for 7 delay cells)
timing after                   hold +2.72 ps, setup +31.68 ps
=============================  =====================================================

The timing before the trim (+3.01 / +31.19 ps) is R29's, and the trim's moves and
figures are the same, to the 0.1 ps, as those of a probe of the same script on R29's
routed partition outside the flow (the commit message of ``1c3c487``): the partition's
stages up to routing repeat exactly, at 10 threads here and 8 in R29.

The partition's sign-off run (recorded): ``SIGNOFF PASS``, 28 checks passed.

=================================  =====================================================
Check                              R31 (R29)
=================================  =====================================================
setup, slow corner                 +30.4 ps (+30.8), ``pipe_clk_en`` to the root gate
hold, slow, typical, fast          +7.1, +13.1, **+4.9** ps (+20.9, +13.9, +5.8); fast:
                                   ``u_crc.partial_crc[2]`` to ``u_crc.crc_state[2]``,
                                   slow: ``ft_in[368]`` to
                                   ``u_feedthrough.feed_data[368]``
port skew, clock slew              32.1 ps, 27.6 ps
static IR drop                     0.37% (2.6 mV)
routing, DRC                       0 violations, 0 markers outside the stock classes
cell area, power                   5,330.9 um2, 20.7 mW
mutants                            96.7% and 85% of control
=================================  =====================================================

The hold margin at the fast corner fell from +5.8 to +4.9 ps: under the +5.5 ps that
the closure plan keeps. ``u_crc.crc_state[2]`` was not among the ECO's endpoints under
6 ps on sign-off's parasitics before the change, and the full reroute of every signal
net moved its wires; the ECO times once and does not repeat its endpoint search after
routing. The slow corner's hold margin fell from +20.9 to +7.1 ps, as the trim's
delay cells slow the gated branches' clock more at the slow corner.

Interface groups of the partition alone (``make port-interfaces`` on the partition's
sign-off folder, mode func, setup at the slow corner and hold at the fast one, ps):

================  ===============  ===============
Group             R31              R24
================  ===============  ===============
receive           +110.2 / +14.4   +107.3 / +11.9
feedthrough in    +63.0 / +15.1    +82.5 / +12.2
control in        +44.0 / +11.8    +26.1 / +13.3
scan in           +248.3 / +18.5   +217.9 / +12.1
core out          +84.4 / +42.2    +92.7 / +31.3
feedthrough out   +73.6 / +50.7    +75.2 / +51.6
control out       +82.8 / +62.8    +97.3 / +63.8
scan out          +147.8 / +47.4   +170.9 / +60.6
================  ===============  ===============

3 Top
=====

The ECO's timing on sign-off's parasitics of the routed top (ps):

============================  =============  ==============  ============
Step                          setup, slow    hold, typical   hold, fast
============================  =============  ==============  ============
before                        +9.40          +17.95          +11.74
after the pin trim (3 swaps)  +9.44          +23.86          +11.74
after 1 setup Vt swap         +17.00         +23.86          +11.74
============================  =============  ==============  ============

The pin trim by Vt swaps (trial R30) ran in a full run for the first time. The eight
partition clock pins' mean arrivals spread 18.5 ps at the slow corner before it (17.6
ps fast; R30 read 9.5 ps on R29's top); three swaps of the partitions' tree
(``clk_tree_channel_trunk_3_buffer`` to R, ``clk_tree_north_east_2_buffer`` and
``clk_tree_north_east_buffer`` to SL) brought it to 9.9 ps slow, 5.4 ps typical and
10.0 ps fast. Hold was met at every corner, so the stage changed no wire.

The top's sign-off run (recorded): ``SIGNOFF PASS``, 29 checks passed, ``levels``
among them on the partition's passing report.

=================================  =====================================================
Check                              R31 (R29)
=================================  =====================================================
setup, slow corner                 +17.0 ps (+18.7), row stage to a station's
                                   ``tbl_wdata[27]``
hold, slow, typical, fast          +11.9, +23.9, +11.7 ps (+25.0, +28.9, +18.2)
port skew, clk                     25.5 ps (31.9)
clock skew, clock slew             49.8 ps, 43.9 ps (52.8, 50.4)
static IR drop                     VDD 1.32%, VSS 1.48% (10.4 mV), 174.4 mW in the block
DRC, routing                       0 markers outside the stock classes, 0 violations
top's own cell area                4,208.8 um2
mutants, coverage                  96.7% and 95% of control (survivors 29 and 98);
                                   lines 99.8%, branches 98.7%
=================================  =====================================================

The picture of the routed top after its ECO is
``runs/images/kenton_hre_6_final_r31.png``.

4 Flat timing
=============

``make flat`` in the target's final checks, on the sign-off folders of both levels:

==============  ============  ===========  =========================================
Mode, corner    setup WNS     hold WNS     partition-to-partition skew (bar 30 ps)
==============  ============  ===========  =========================================
func, slow      **-20.3 ps**  +11.9 ps     pass, worst +28.4 ps (R29: **-39.5**)
func, typical   +176.9 ps     +14.2 ps     pass, worst -20.0 ps (R29: **-33.1**)
func, fast      +247.1 ps     +4.9 ps      pass, worst -22.4 ps (R29: -27.5)
shift, slow     +44.3 ps      +11.9 ps     pass, worst +11.5 ps
shift, typical  +286.5 ps     +18.9 ps     pass, worst -5.4 ps
shift, fast     +424.4 ps     +11.2 ps     pass, worst -10.6 ps
==============  ============  ===========  =========================================

Partition-to-partition skew passes in both modes at every corner for the first time.
The worst pairs at the slow corner (ps, least and greatest over each bus's pairs):

=========  ===============  ===============
Pair       core bus         feedthrough bus
=========  ===============  ===============
0 to 1     -16.1 / +20.0    -7.8 / +12.0
2 to 3     -14.7 / +21.4    -6.4 / +13.5
4 to 5     -7.7 / +28.4     +0.6 / +20.5
6 to 7     -11.8 / +24.3    -3.5 / +16.3
=========  ===============  ===============

The greatest runs from ``u_crc.out_data[337]`` to the next partition's
``u_feedthrough.feed_data[337]`` on every pair: the partition's own +18.5 ps of the trim
plus the later clock pin of the receiving partition in the north-east pair.

Flat setup now fails in mode func at the slow corner: -20.3 ps, TNS -121.7 ps, on the
receive valids of the north partitions (R29: +7.3 ps on the same kind of path):

=========  ==========================================================
Slack      Path
=========  ==========================================================
-20.3 ps   ``rx6_valid`` to ``u_port6/u_parser.receive_start``
-18.6 ps   ``rx4_valid`` to ``u_port4/u_parser.receive_start``
-15.9 ps   ``rx6_valid`` to ``u_port6/u_parser.flit_edge``
-14.2 ps   ``rx4_valid`` to ``u_port4/u_parser.flit_edge``
-10.2 ps   ``rx6_valid`` to ``u_port6/u_parser.flit_enable``
-9.5 ps    ``rx5_valid`` to ``u_port4/u_feedthrough.feed_valid``
=========  ==========================================================

The worst path, from ``func-slow.log``: the top's input budget of 400 ps counts from
the clock at its reference pin, the register nearest the mean arrival (here
``u_port4/u_rewrite.rewrite_data[406]``, clock at 865.3 ps), and the capturing
``receive_start`` sits on the partition's free branch with its clock at 770.2 ps. The
data passes two ``HB4xp67_ASAP7_75t_R`` hold cells inside the partition (111.7 ps
before the input buffer and 105.1 ps at the register's D pin) and a top hold buffer.
Neither hold cell is the ECO's (its cells are named ``hold_delay*`` in
``6_0_hold_eco.rpt``, and this path has none): they come from the flow's repair before
routing, and the partition's stages up to routing repeat R29's exactly, so R29 had
them too. The trim only delays: its delay cells made three gated groups of registers
later (1,607 of the partition's 6,120 clock pins), which moves the mean arrival and so
the reference later, while the free branch kept its clock. The partition alone still
meets the receive group's setup with +110.2 ps against its own reference. The 25.9 ps
lost against R29 on ``rx4_valid`` therefore comes from the ECO, the later reference and
the new routing of every signal net; the share of each was not read, because R29's
databases were gone with its machine. The trim reads only the buses' register pairs and not the die inputs that
reach the free branch, so it does not see these paths; the next step is to weigh them
in its score, or to delay the free branch with the receive group.


5 Final checks and views
========================

=========================================  ============================================
Check                                      Result
=========================================  ============================================
four-state reset simulation                ``FOURSTATE PASS``
SLVT share                                 16.2% partition, 5.3% top's own, 14.9%
                                           design (limit 32%)
utilization                                47.01% at the floorplan, 51.52% routed
channels                                   2.040 um between columns, 11.976 um between
                                           rows, aspect 1.892
latency                                    10 cycles on every port, spread 0
top wires in column channels               0 in each of the six
scan shift through the routed top          35 chains, 0 errors, with the routed
                                           partition in every instance
power ratio                                idle 5.07% of full load (15.8 of 311.0
                                           mW), limit 15%
hand-off views                             ``VIEWS PASS``: both levels, both modes,
                                           three corners, read back in OpenROAD
views' failing case                        fails as it must
=========================================  ============================================

``make flat-interfaces`` ran after the target on its sign-off folders (outside it, as
the README's command table says); its group figures are in section 11 of the
specification. Its buses: ``rx_north_to_processing`` -4.5, +15.8, -18.6 and -20.3 ps
in columns 0 to 3, ``rx_north_to_station`` -7.2, -4.6, -9.5 and -7.8 ps; every other
bus passes (table read data +578.1 ps or more, table access +403.6 ps or more).


