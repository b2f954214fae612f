=====================================================================
R30 Clock trim on sign-off's parasitics: a trial on R29's databases
=====================================================================

1 Run
=====

A trial of the clock trim (``flow/scripts/clock_trim.tcl``, commits ``af02a60`` and
``ebcf64e``) in a clone of ``af02a60`` with a build folder of its own, started from
copies of R29's routed partition (before its ECO) and R29's routed top (before its ECO).
It is not a ``make signoff`` run. Steps, all at 6 threads beside R29:

=======================================  ==============  ==================================
Step                                     Time            Result
=======================================  ==============  ==================================
``make -o port-final port-views``        04:47 to 05:38  partition ECO with the trim, views
partition sign-off, no ``--record``      05:39 to 05:53  28 checks pass, ``record`` fails
``make top-eco-only`` (first try)        05:44 to 05:53  stopped: EST-0104 after the trim
top ECO again (``ebcf64e``'s script)     05:54 to 06:01  2 trim swaps, 3 setup swaps
top sign-off: parasitics, slack,         06:01 to 06:22  all four groups pass
electrical, clocks
flat timing, mode func, three corners    06:17 to 06:21  see section 4
=======================================  ==============  ==================================

2 Partition
===========

Clock arrival at three register groups (every 16th register behind ``rx_data``,
``ft_in`` and ``core_data``; midpoint of early and late clock, mean of the group, ps) on
sign-off's parasitics of R29's routed partition, from the ECO's log:

=======  ========================  ========================  ========================
Corner   receive                   feedthrough               core-side output
=======  ========================  ========================  ========================
slow     300.4 before, 283.4 after 282.0, 285.6              286.0, 286.1
fast     172.4, 168.0              164.0, 165.4              165.3, 165.4
=======  ========================  ========================  ========================

Five Vt swaps took the groups' spread from 18.4 to 2.7 ps at the slow corner and from
8.4 to 2.6 ps at the fast one: the receive branch's root buffer
(``clkbuf_0_u_parser.receive_data_clock_gate.gated_clk``), two of its five delay buffers
and the level buffer to SLVT, and one of the feedthrough branch's two delay buffers to
RVT. The ECO then mended 9 hold endpoints (R29: 7) and routed every signal net anew with
0 violations; its own extraction read hold +5.64 ps and setup +35.42 ps.

The partition's sign-off run (all checks, without ``--record``) passed 28 checks, with
setup +35.4 ps and hold +5.6 ps; ``record`` failed, because setup differed from the
committed figure (R26's +7.8 ps) by more than 20 ps.

3 Top
=====

Clock arrival at the eight partition clock pins of R29's routed top (midpoint of early
and late clock, ps), on sign-off's parasitics with the trial's partition views:

========  ============  =====================================================
Corner    spread        north pins (u_port0 to 3), south pins (u_port4 to 7)
========  ============  =====================================================
slow      9.5 before    508.3 511.6 509.3 512.5, 515.2 517.5 517.8 517.7
typical   8.4           389.0 390.9 390.1 391.7, 394.9 395.5 397.4 395.7
fast      7.7           320.8 321.8 321.9 322.6, 325.9 325.6 328.5 325.8
========  ============  =====================================================

Two swaps to RVT (``clk_tree_north_west_buffer``, ``clk_tree_channel_west_buffer``)
left 5.5, 3.9 and 5.2 ps; no further swap narrowed the spread by 0.5 ps. The first
try stopped in the setup swaps that follow with EST-0104 (inconsistent parasitics
state); the script now reads the estimate and sign-off's parasitics again after the
trim (``ebcf64e``). The ECO's timing: setup -0.80 ps before, +3.04 after the trim and
+13.63 after 3 setup swaps; hold +25.95, +24.53 and +15.89 ps (slow, typical, fast), so
no wire changed. In R29 the same top without the trim took 4 setup swaps, which broke
hold at the fast corner (-5.28 ps), and its ECO went on to 47 hold buffers and routed
every signal net anew.

The top's sign-off groups parasitics, slack, electrical and clocks passed on the
trial's top: setup +13.6 ps, hold +15.9 ps, port skew 24.4 ps, clock slew 50.1 ps.

4 Flat timing
=============

``make flat-func-slow flat-func-typical flat-func-fast`` on the trial's sign-off folders
(mode shift not run):

=========  =================  =========  =======================================
Corner     setup WNS          hold WNS   partition-to-partition skew (bar 30 ps)
=========  =================  =========  =======================================
slow       **-0.7 ps**        +10.8 ps   **FAIL**: core bus -30.5 and -32.9 ps
typical    +189.8 ps          +10.4 ps   pass, worst -29.6 ps
fast       +243.1 ps          +6.5 ps    pass, worst -25.5 ps
=========  =================  =========  =======================================

The feedthrough bus now lies within -13.8 and +10.3 ps at the slow corner (R28: +35 to
+38 ps). The core bus's worst pairs are ``u_crc.out_route_status[2]`` launching into
``u_feedthrough.feed_route_fields[18]`` of the next partition: the route-status
registers hang on the free branch, about 30 ps after the core-side data registers, and
no trim group held them. The setup miss is ``rx4_valid`` into
``u_port4/u_parser.receive_start`` at the slow corner: the trim took the receive branch
17 ps earlier, and this input path's budget counts from the mean clock arrival.

5 Outcome
=========

The trim of the top's partition pins works as a swap-only ECO and stays in the flow
(``TOP_ECO_TRIM_MOVES`` = 20). The partition's trim is switched off
(``PORT_ECO_TRIM_MOVES`` = 0, ``ee00517``). Two causes remain in the partition, read
from this trial: the route-status registers (launch side of ``core_route``) hang on the
free branch, about 30 ps after the data branches at the slow corner, so the route-field
pairs need the feedthrough branch later by about that much, more than Vt swaps of its
few cells give (a probe outside the flow on R29's partition, with the route-status
registers as a fourth group and only slower flavors allowed, found one useful swap:
spread 18.9 to 14.6 ps at the slow corner); and the level buffer that the trim made faster also feeds the free
branch, whose receive-start register then lost the 0.7 ps. The next form of the
partition's trim reads the buses' register pairs themselves, delays early branches
only (delay buffers ahead of their clock gates, as the tree stage places them, routed
by the ECO) and keeps the free branch where it is. A second probe on R29's partition (new nets on
placement estimates, the rest on sign-off's parasitics) put one ``BUFx4_ASAP7_75t_L``
ahead of the feedthrough branch's gate: that branch moved +26.7 ps at the slow corner
and +15.3 ps at the fast one, against a gap to the receive branch of 19.0 and 8.8 ps,
so the delay steps must be finer than a BUFx4 (a smaller buffer, or a buffer with Vt
swaps after it), and hold inside the partition then needs its ECO (-29.9 ps at the slow
corner with two such buffers and one ahead of the core-side gate). Skew stays open.
