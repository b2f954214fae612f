=====================================================================
R25 Delay cells on the hold paths of R24's top, and their cause
=====================================================================

1 Run
=====

Trials on R24's routed top (variant ``base``, commit ``a1e7fb4``), outside any record,
to settle the top's hold miss before a clean ``make signoff``:

* The top's ECO stage of commit ``3773a92`` (``make top-eco-only NUM_CORES=6
  TOP_ECO_VARIANT=eco3``), which adds ``top_hold_cells.tcl`` after the resizer's hold
  repair. It ran from 12:47 to 14:06: 45 cells added, 1 resized, 45,166 nets routed
  anew, detailed routing complete with no violation left.
* A sign-off run of that ECO top with the groups that time it (``signoff run
  signoff/kenton_hre.toml --only parasitics,slack,electrical,routing -D variant=eco3``).
  Before it, the stage's first part alone (the ECO script stopped after the repair) was
  run while the step was written; the ECO's own log gives the figures of section 2.

2 Delay cells
=============

The resizer's hold repair stops on ``g_port[2].u_idle.remaining[6]`` (RSZ-0064) at
-31.8 ps at the fast corner, with eleven endpoints short, all fed from receive valids
at the die pins. Its buffers go at the driver of a shared net, where the other loads'
setup slack bars them. The new step puts delay cells before one pin of each remaining
endpoint's worst hold path: the cell input pin on that path with the most setup slack
through it. Timed by the ECO stage on sign-off's parasitics, new nets estimated:

============================================  =========  =========  ================
Endpoint                                      Hold (ps)  Setup      Cells
                                              before,    through
                                              after      the pin
============================================  =========  =========  ================
``g_port[2].u_idle.remaining[6]/D``           -31.8,     173.8,     HB4, HB2 before
                                              +25.9      50.4       ``_19200_/A1``
``u_port6/ft_in[512]``                        -23.3,     40.6,      BUFx2 (SLVT)
                                              -14.4      23.1
``u_port4/ft_in[512]``                        -22.5,     39.5,      BUFx2 (SLVT)
                                              -14.2      22.8
``u_port2/ft_in[512]``                        -13.6,     30.5,      BUFx2 (SLVT)
                                              -4.6       12.8
``u_port0/ft_in[512]``                        -9.7       26.8       none: under the
                                                                    30 ps needed
``g_port[0].u_idle.remaining[2]/D``           -8.0,      220.4,     HB4, HB4
                                              +1.3       21.5
``u_port6/rx_valid``                          -5.6,      48.4,      HB1
                                              +6.4       20.6
``g_port[0].u_idle.remaining[1]/D``           -6.7,      163.5,     HB3
                                              +25.4      77.5
============================================  =========  =========  ================

The other three endpoints were mended by the cells of the second last row. The smallest
delay cell before ``ft_in[512]`` took the setup slack under the 10 ps margin, so the
fastest buffer stands in for it.

Sign-off run on the routed ECO top: ``slack`` fails on hold at the fast corner alone,
in both modes, **-9.0 ps** at ``u_port6`` (from ``rx7_valid``), -8.2 ps at ``u_port4``
and -6.4 ps at ``u_port0``, 3 of 15,265 endpoints, 23.7 ps in all; ``u_port2`` +0.4 ps,
the idle detectors from +4.0 ps. Worst setup slack +3.9 ps. ``parasitics``,
``electrical`` and ``routing`` pass. R24's base top read -29.4 ps fast and -12.2 ps
typical; typical hold now passes. The flow's own extraction after the ECO read hold
-12.0 ps fast and setup -3.5 ps slow; the flow's final report on the routed database
(-183.2 ps hold slow) reads the same on the base top and the ECO top and is no measure
of either.

3 Why ft_in[512] cannot be mended at the top
============================================

In the partition, ``ft_in[512]`` is the feedthrough's valid. It reaches the
feedthrough's valid register at a leaf of the free-running branch (hold) and the enable
of the route-field clock gate (``u_feedthrough.feed_route_fields_clock_gate``), which
sits on the tree's second level, 23 ps from the partition's clock pin at the fast
corner, ahead of a branch of about 180 ps (setup). Read from R24's fast view, the pin
needs its data 48.5 ps ahead of the clock pin's edge for setup and 119.0 ps after it
for hold; a data pin beside it, ``ft_in[511]``, 40.4 ps after and 72.5 ps after. At the
top, the receive valid from the die pin therefore has a window of 17 ps between setup
at the slow corner and hold at the fast corner (u_port6: +40.6 and -23.3 ps), and a
cell adds about twice as much delay at the slow corner as at the fast one, so no delay
at the top lifts the fast-corner hold by 23 ps inside 40 ps of slow-corner setup.

The clock gate's enable is the cause. The partition's balance puts each branch's delay
buffers after the branch's gate; put ahead of the gate, on its clock pin alone, they
make the gate's clock as late as its branch allows, and the pin's setup need falls by
the branch's delay buffers (three on this branch, about 40 ps at the fast corner). The
top already places its own gate so (Kenton-HRE specification, section 8.4).

4 Partition with its gate delay ahead of the gates
==================================================

A partition run from synthesis to its views with that change (commit ``3773a92`` plus a
change to ``clock_branches.tcl`` and ``port_clock_balance.tcl`` that is not committed),
4 threads, from 14:37 to 16:02, not recorded and not run at the top. The balance then
put 2 delay buffers ahead of the route-field gate (3 after it before). Read from the
views' Liberty:

==============  ==========================  ==========================
Pin             R24 setup / hold (ps)       trial setup / hold (ps)
==============  ==========================  ==========================
``ft_in[512]``  fast 48.5 / 119.0,          fast 37.9 / 112.9,
                slow 113.8 / 181.4          slow 102.7 / 170.3
``rx_valid``    fast 41.1 / 106.2,          fast 20.6 / 104.2,
                slow 95.4 / 154.7           slow 66.9 / 149.9
==============  ==========================  ==========================

The window at ``ft_in[512]`` (setup plus hold need at the fast corner) narrowed by
16.7 ps, about the 17 ps that the top lacks, but with little to spare; the next step is
to read which register or gate now sets the pin's setup need, and to run the change at
both levels with the partition's sign-off.
