=====================================================================
R27 Gate-enable inputs in the partition's tree: the top meets hold
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8`` from a clean clone of commit ``ab17d43``, with ``build`` an
empty folder, started at 18:52. The commit puts each gated branch's delay buffers ahead
of its clock gate and gives the register side of the two inputs that enable a gate
(``ft_in[512]`` and ``rx_valid``) delay cells after the split (Kenton-HRE specification,
section 8.4). The run stopped at 21:29 with exit status 2 in the top's ECO: timing
needed only three Vt swaps, and the step that applies them to the routed top could not
find ``u_core_reset.release_shift\[3\]$_SDFF_PN0_``, because it read the list's escaped
names as a Tcl list. The reader was fixed (commit ``ef171b5``) and the rest was run by
hand on the same build: the swap step, the ECO variant's report and GDS, the top's
sign-off run without ``--record``, and flat timing. The final checks other than flat
timing and the hand-off views were not run on R27. This is therefore not a clean
``make signoff`` record.

=====================================  ==============  =====================================
Stage                                  Time            Result
=====================================  ==============  =====================================
partition, synthesis to routed GDS     18:52 to 19:41  0 routing violations
partition hold ECO and views           19:41 to 19:50  2 delay cells
partition sign-off (beside the top)    19:50 to 19:58  ``SIGNOFF FAIL``: electrical
top, synthesis to routed GDS           19:50 to 21:23  0 routing violations
top ECO                                21:23 to 21:29  3 Vt swaps, then stopped (above)
swap step, report, GDS (by hand)       21:33 to 21:40  3 cells swapped, no wire changed
top sign-off (by hand)                 21:40 to 22:25  ``SIGNOFF FAIL``: see section 3
flat timing (by hand)                  22:26 to 22:34  setup and hold pass, skew fails
=====================================  ==============  =====================================

2 Partition
===========

The tree stage's new step, from ``4_1_cts.log``:

::

    gate_enables: ft_in[512] gates u_feedthrough.feed_route_fields_clock_gate.u_icg/ENA,
      clock 45.83 ps, setup 107.73; register side 1 pins, hold from the gate's clock -99.27,
      setup 319.33; reserve 107.73
    gate_enables: ft_in[512] hold from the gate's clock -99.27 -> -37.65, setup 319.33 ->
      109.30, cells ... HB4xp67_ASAP7_75t_R, ... HB4xp67_ASAP7_75t_R, ... HB3xp67_ASAP7_75t_R
    gate_enables: rx_valid hold from the gate's clock -90.48 -> -77.71, setup 281.14 ->
      238.44, cells ... HB2xp67_ASAP7_75t_R

The pins' needs, read from the views' Liberty (the larger of rise and fall), in ps:

==============  ========  ==============  ==============  ===============
Pin             Corner    R26 setup       R27 setup       R26 / R27 hold
==============  ========  ==============  ==============  ===============
``ft_in[512]``  fast      48.5            28.2            128.0 / 18.9
``ft_in[512]``  slow      113.8           125.7           196.7 / -8.9
``rx_valid``    fast      41.1            23.8            113.4 / 77.0
``rx_valid``    slow      95.4            87.6            156.6 / 90.9
``ft_in[511]``  fast      -31.1           -20.8           73.0 / 62.4
==============  ========  ==============  ==============  ===============

The hold need of ``ft_in[512]`` fell by 109 ps at the fast corner, and its setup need
rose by 12 ps at the slow corner, where the register side's routed delay now sets it.

Partition sign-off: ``SIGNOFF FAIL``, 27 checks pass. Setup +31.2 ps (R26: +7.8 ps), hold
+4.7 ps (R26: +5.5 ps). ``electrical`` fails on one pin:

::

    fail slew/func/SS: 1 pins over; worst place4583/A 0.3201 ns (at most 0.32)

``place4583/A`` is one of eight loads of a scan flip-flop's QN (``_00706_``), all between
308 and 320 ps at the slow corner. No other pin of the partition is above 290 ps.

3 Top
=====

The ECO's timing on sign-off's parasitics of the routed top, before and after its Vt
swaps (ps):

=========  ==============  ===========  ==================
Corner     setup WNS       hold WNS     note
=========  ==============  ===========  ==================
slow       -17.63, +24.75  +9.74        3 cells to SLVT
typical    +193.07         +15.76
fast       +232.94         +12.83       R26: -31.8 before
=========  ==============  ===========  ==================

Hold is met at every corner before any repair, so the ECO changes no wire. The top's
sign-off run ends ``SIGNOFF FAIL`` with 27 checks passed. Its three failures are no miss
of the design: ``slack`` fails only on the two pending rows for hold, which now have
nothing under them; ``levels`` because the partition's run failed; ``record`` because
the run was made without ``--record`` and compared with R26's figures (cell area 4,159
against 3,887.6 um2, setup +24.8 against +3.9 ps). Figures of that run:

=================================  ====================================================
Check                              R27 (R26)
=================================  ====================================================
setup, slow corner                 +24.8 ps, ``g_port[0].u_idle.remaining[6]`` (+3.9)
hold, slow, typical, fast          +9.7, +15.7, +12.8 ps (fast -9.0)
port skew, clk                     20.4 ps slow, 7.1 typical, 14.4 fast (34.7)
clock slew                         44.7 ps (53.0)
static IR drop                     VDD 1.32%, VSS 1.48% (1.48%)
DRC, routing                       0 markers, 0 violations
=================================  ====================================================

Flat timing of all nine netlists (``make flat``, R27's sign-off folders): setup and hold
pass in both modes at every corner (func: setup +15.7 ps slow, hold +5.8 ps fast; R26:
-12.0 ps fast). Partition-to-partition skew passes in mode shift (-19.8 to -21.9 ps) and
fails in mode func on the core bus alone, now with the opposite sign: -36.0 to -41.6 ps
fast, -43.6 to -48.9 ps typical, -53.6 to -57.7 ps slow (bar 30 ps), every pair between a
north partition's ``u_crc.out_*`` registers and the south partition's
``u_feedthrough.feed_route_fields`` or ``feed_data`` registers, whose clock now arrives
earlier. The feedthrough bus lies within -19.8 and +4.0 ps.

Where the core bus's skew comes from, read in flat timing at the fast corner (latest
clock arrival at each group's registers, ps, R26 and R27's sign-off folders, a probe
outside ``make flat``):

=================================================  ==============  ==============
Registers                                          R26             R27
=================================================  ==============  ==============
``u_port0/u_crc.out_route_status`` (north, launch)  534.6           540.8
``u_port1/u_crc.out_route_status`` (south)          550.9           528.1
``u_port1/u_feedthrough.feed_route_fields``         547.8           515.1
  (south, capture)
=================================================  ==============  ==============

The south partitions' clock pins now arrive about 13 ps before the north ones (R26:
16 ps after), and inside the partition the feedthrough's route-field registers take
their clock 13 ps before the core-side output registers (R26: 3 ps). The first comes
from the top's pin trim, which is made at the tree stage on placement parasitics; the
second from the partition's balance, which holds each branch's mean within 10 ps of the
latest branch's.

The picture of the routed top is ``runs/images/kenton_hre_6_final_r27.png``.

4 Partition ECO trials on R27's routed partition
================================================

Three trials of the partition's ECO stage in a copy of R27's build (not recorded), with
a hold margin of 6 ps (so that the partition keeps more than R26's +5.5 ps), a setup
reserve, and a ``BUFx4_ASAP7_75t_R`` at the driver of every net whose loads come within
10% of the slew limit:

* Every routed net held as fixed shapes, as before: 7 delay cells and one slew buffer,
  hold +6.16 ps and setup +31.16 ps on the ECO's extraction, the slow net's loads at 110
  to 140 ps, detailed routing with 0 violations. Sign-off's ``routing`` found 5 M4
  markers (``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``, ``Metal_Spacing``) between a
  held net and the slow net's new wire: the router keeps held shapes to plain spacing.
* Nets with wires within 1 um of a new route's guide left to the router (2,984 nets):
  0 violations in detailed routing (21 minutes at 6 threads), hold +6.12 ps, setup
  +31.10 ps. A sign-off run of the groups parasitics, slack, electrical, routing, DRC
  and LVS passed all of them but ``routing``, with 3 ``Lef58EolKeepOut`` markers on M4
  between a held net (``_13037_``) and a rerouted one (``net4454``).
* No net held: detailed routing stopped on DRT-1231 (``u_parser.receive_data[304]``'s
  scan enable without an access point), as the access points are dropped before it.
* A second ring, the nets near the guides of the first ring's nets, left to the router
  as well (29,952 nets, 5,120 held): the same DRT-1231 on the same pin.

The second form is committed (``bd15895``). Run R28, a ``make signoff`` started after
R27, uses it, and its partition sign-off shows the same 3 markers with every other check
passing (setup +31.1 ps, hold +6.1 ps). The cure is still open. The top's ECO, which met
DRT-1231 the same way in R20, routes every signal net anew from its guides with the
clock nets kept, and ends clean (R26); that is the next form to try here.
