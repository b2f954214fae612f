============================
Kenton-HRE integration notes
============================

1 Hard block
============

Kenton-HRE (``kenton_hre``) is the receive-side header rewrite engine of a CXL 3
port-based-routing switch. One instance serves eight x8 ports at 1.0 GHz in ASAP7, and
the 32-port fabric switch places four instances as hard blocks. The ports, registers
and access rules are given in the Kenton-HRE interface specification, and the function,
clocking and floorplan in the Kenton-HRE specification. These notes give what the chip
needs to place, connect, clock, test and power the block, and take over from section 13
of the interface specification.

The block is signed off at release 1.2, run R35: both levels end ``SIGNOFF PASS``,
and flat timing of all nine netlists passes setup, hold and partition-to-partition skew
in both modes at every corner.

The current views are those of release 1.2, written in run R35, a ``make signoff`` from
a clean checkout, from the partition's final database and the routed top after its
ECO. In that run the sign-off of the partition ``hre_port`` passes 28 checks and that of
the top 29. The top meets setup with +11.5 ps at the slow corner and hold with +15.7 ps
at the fast corner, with port skew 23.1 ps, clock slew 46.4 ps, static IR drop at full
load of 1.70% (VDD) and 1.75% (VSS) and 0 DRC markers. Flat timing meets setup with
+5.3 ps and hold with +7.7 ps, and the worst partition-to-partition skew is 21.8 ps
against 30 ps. These views replace those of release 1.1 (run R31), which were written
from the RTL before four repairs at the ports (Kenton-HRE design review, rows L1 and L4
to L6) and failed flat setup, and those of release 1.0 (run R26).

Figures measured by ``make views`` on R35's databases are marked "R35 views", and those
from a run's sign-off, flow or record name the run. The few figures that rest on an
earlier run name that run.

``make views`` writes the views of both levels, reads them back in OpenROAD and ends
with ``VIEWS PASS`` or ``VIEWS FAIL``. On R35's databases it ends ``VIEWS PASS`` for
both levels in both modes at all three corners. The views of the top are listed in the
following table. The partition's views have the same names under
``build/views/hre_port``.

===============================================  ===========================================
File in ``build/views/kenton_hre``               Content
===============================================  ===========================================
kenton_hre.gds                                   layout with the eight partitions merged
kenton_hre.lef                                   abstract with signal pins, supply pins on
                                                 M9 and obstructions on M1 to M8
kenton_hre_slow.lib, _typical.lib, _fast.lib     timing model, one corner each
kenton_hre.v                                     netlist, ``hre_port`` as a black box
kenton_hre_slow.spef, _typical.spef, _fast.spef  sign-off extraction
kenton_hre_func.sdc, kenton_hre_shift.sdc        constraints of each mode
===============================================  ===========================================

The corners are those of the ASAP7 libraries, as the Liberty views give them in the
following table. Setup is closed at the slow corner and hold at the fast corner, and
sign-off checks both at all three.

=======  =======  ===========
Corner   Voltage  Temperature
=======  =======  ===========
slow     0.63 V   100 C
typical  0.70 V   25 C
fast     0.77 V   0 C
=======  =======  ===========

The ASAP7 extraction rules have one corner, so the three SPEF files are the same
extraction. Each SDC is the project's constraints of one mode as the timer holds them
on the routed block. Its clocks are propagated, and every budget is referenced to the
register nearest the mean clock arrival at all three corners (section 3).

2 Outline and pins
==================

2.1 Outline
-----------

The outline is 564.084 x 298.080 um with its origin at the lower left. It holds two
rows of four partitions, each 133.224 um square, with columns 135.264 um apart from
x = 5.04 um, and a 20 um column for the top logic along the east edge (Kenton-HRE
specification, section 10.3). The block has 8,765 signal pins: 4,112 on the north edge,
4,464 on the south edge and 189 on the east edge. The west edge has no pins.

2.2 North and south edges
-------------------------

The receive pins (``rxN_*``) lie on the north edge and the core-side pins (``coreN_*``)
on the south edge, both in port order 0 to 7 from west to east. Each pin is an M5 shape
of 0.024 x 0.200 um at the outline, and the pins of a port stand 0.096 um apart. Bit i
of ``rxN`` and bit i of ``coreN`` lie at the same x, counting ``data`` as bits 0 to 511,
``valid`` as 512, ``start`` as 513 and ``coreN_route[j]`` as 514 + j. For column c
(0 to 3) the pin centres are at

* x = 8.268 + 135.264 c + 0.096 i um for the even port N = 2c, and
* x = 135.036 + 135.264 c - 0.096 i um for the odd port N = 2c + 1.

The odd ports' bit order is therefore mirrored on both edges, because the south row of
partitions is placed mirrored: their bit 0 is at the east end and ``start`` at the west
end. The extent of each port's pins is given in the following table.

====  ==================  ==================  ==============
Port  North edge, x (um)  South edge, x (um)  Bit 0
====  ==================  ==================  ==============
0     8.268 to 57.516     8.268 to 61.740     west end
1     85.788 to 135.036   81.564 to 135.036   east end
2     143.532 to 192.780  143.532 to 197.004  west end
3     221.052 to 270.300  216.828 to 270.300  east end
4     278.796 to 328.044  278.796 to 332.268  west end
5     356.316 to 405.564  352.092 to 405.564  east end
6     414.060 to 463.308  414.060 to 467.532  west end
7     491.580 to 540.828  487.356 to 540.828  east end
====  ==================  ==================  ==============

2.3 East edge
-------------

Every other pin is an M4 shape of 0.200 x 0.024 um on the east edge. The groups are
given in the following table from north to south. Within the AXI4-Lite group the
buses run from their most significant bit down, in the port order of the interface
specification, section 2.

======================  ==================  ===================================================
Group                   y (um)              Pins
======================  ==================  ===================================================
north-row scan          296.652 to 285.276  ``scan_in`` and ``scan_out`` in turn, chains 3 to 0,
                                            11 to 8, 19 to 16 and 27 to 24
AXI clock and reset     283.788, 282.636    ``axi_clk``, ``axi_rst_n``
AXI4-Lite               281.484 to 152.796  ``s_axi_awaddr[15]`` to ``s_axi_rready``
core clock and reset    151.356 to 150.684  ``clk``, ``rst_n``, ``scan_en``
south-row scan          150.348 to 140.028  chains 7 to 4, 15 to 12, 23 to 20 and 31 to 28
top scan                120.684 to 25.500   ``scan_in[32]``, ``scan_out[32]``, ``scan_in[33]``,
                                            ``scan_out[33]``, ``scan_in[34]``, ``scan_out[34]``
======================  ==================  ===================================================

3 Port budgets
==============

The block was closed to the budgets in the following table. Each is an input or output
delay from the mean clock arrival at the block's own registers, with minimum delays of
0 ps, every input driven by a ``BUFx4_ASAP7_75t_R`` and every port loaded with 10 fF.
The data and AXI4-Lite budgets are the specification's (Kenton-HRE specification,
section 11). The scan budgets are the project's: a token 100 ps in mode func, where the
pins carry no data, and the tester's strobes of 4.0 ns in and 5.5 ns out in mode shift.

=================  =====  ===========  ============
Pins               Clock  Input (max)  Output (max)
=================  =====  ===========  ============
``rxN_*``          clk    400 ps
``coreN_*``        clk                 550 ps
``s_axi_*``        aclk   1000 ps      1000 ps
``scan_*``, func   clk    100 ps       100 ps
``scan_*``, shift  clk    4000 ps      5500 ps
=================  =====  ===========  ============

Chain 34's scan pins are timed on ``aclk``, the others on ``clk``. In mode func
``scan_en`` is held at 0. The chip's own wires and buffers up to a pin are part of the
input and output delays.

Because the budgets count from the registers' mean arrival, a receive beat may reach
an ``rxN`` pin up to 400 ps after the clock edge has reached those registers, which is
the clock pin edge plus the mean arrival of section 4. The Liberty views carry the same
port timing as setup and hold checks and clock-to-output arcs against the ``clk`` and
``axi_clk`` pins, and the chip times the block from them.

``rst_n`` and ``axi_rst_n`` are asynchronous. Each feeds only the first stage of its
domain's synchronizer, and its wire from the pin is bounded to 1 ns in place of a setup
check, with no hold requirement.

4 Clocks
========

The clocks are given in the following table (Kenton-HRE specification, section 8.1).

=====  ========  =========  ==========  ==================================
Clock  Pin       Mode func  Mode shift  Uncertainty (setup, hold)
=====  ========  =========  ==========  ==================================
clk    clk       1.0 ns     10 ns       30 ps, 8 ps
aclk   axi_clk   2.0 ns     10 ns       30 ps, 8 ps
=====  ========  =========  ==========  ==================================

``axi_clk`` must come from the same source as ``clk`` and rise with every other ``clk``
edge, with either phase. The two clocks are timed as one synchronous pair, and the skew
between the ``clk`` and ``axi_clk`` pins may be at most 20 ps. The SDC adds those 20 ps
to the uncertainty of every path between the two clocks (50 ps setup, 28 ps hold). No
signal of the block runs between two instances, and the block sets no relation between
the clocks of different instances.

The insertion delay at each corner is given in the following table, measured by
``make views`` on R35's databases (R35 views, release 1.2). The Liberty range is the
minimum and maximum clock tree path of the pin in the top's view, for a rising edge,
from the pin to every register, those inside the partitions included, without
derates. The mean arrival is the reference of the port budgets (section 3), taken with
the SDC's ``BUFx4_ASAP7_75t_R`` at the clock pin and its 5% derates. It equals the
figure of R35's sign-off run of the top.

=======  ===================  ===================  ============  ============
Corner   ``clk``, Liberty     ``axi_clk``,         ``clk`` mean  ``aclk``
                              Liberty                            mean
=======  ===================  ===================  ============  ============
slow     699.9 to 806.7 ps    735.5 to 755.9 ps    795.6 ps      783.5 ps
typical  540.2 to 611.6 ps    545.0 to 560.2 ps    590.4 ps      575.8 ps
fast     431.0 to 502.7 ps    431.7 to 444.2 ps    470.1 ps      453.5 ps
=======  ===================  ===================  ============  ============

The latest ``clk`` sinks are registers inside the partitions. The partition's own view
gives its ``clk`` pin a clock tree path of 231.9 to 322.2 ps at the slow corner, 176.9
to 236.8 ps at the typical corner and 146.3 to 186.7 ps at the fast corner (R35 views).
Release 1.1's views (R31) gave the top's ``clk`` 690.5 to 811.5 ps at the slow corner.

5 Resets
========

Both reset pins, ``rst_n`` (core, ``clk``) and ``axi_rst_n`` (AXI4-Lite, ``aclk``), are
asynchronous and active low, and each is synchronized in its own domain (Kenton-HRE
specification, section 8.2). Either can be asserted alone, in any cycle and in the
middle of traffic. Their minimum width and what each does at the data ports, the
AXI4-Lite outputs and the registers are given in the Kenton-HRE interface
specification, section 11, and are not repeated here.

Neither reset clears the table SRAMs, so software fills a port's tables before it
enables the port.

6 Scan
======

The block is full scan with 35 chains. The chains are given in the following table,
with the lengths traced by the project's scan trace and confirmed by R35's scan shift
simulation of the routed top, with the routed partition in every instance, which
passed every chain without an error.

==============  ==========================  ======  ======================  ========
Chains          Place                       Clock   Length (flip-flops)     Inverts
==============  ==========================  ======  ======================  ========
4p              partition ``u_portp``,      clk     1,528                   no
                p = 0 to 7
4p+1 to 4p+3    partition ``u_portp``       clk     1,529                   yes
32              top                         clk     1,509                   yes
33              top                         clk     1,511                   yes
34              top                         aclk    129                     yes
==============  ==========================  ======  ======================  ========

Shift runs both clocks at 100 MHz with ``scan_en`` = 1, which also opens every clock
gate. Each ASAP7 scan flip-flop has only an inverting output, so a chain of odd length
delivers the shifted bits inverted (Kenton-HRE specification, section 9). In mode func
``scan_en`` must be 0.

7 Power
=======

7.1 Supply pins and grid
------------------------

VDD and VSS are LEF pins on M9 only. VSS is a set of 88 vertical straps and VDD a set
of 87, each 2.0 um wide and 6.4 um from the next of its rail, from y = 1.071 to
296.739 um. The VSS straps start at x = 3.28 um and the VDD straps at x = 6.48 um.
Below them the grid has horizontal M8 straps of 2.0 um at the same pitch and vertical
M7 straps of 0.544 um, 100 for each rail, 5.636 um from the next of their rail. Over
each partition's centre column a VSS and a VDD M7 strap stand 0.4 um either side of
the centre, and M7 joins the partitions' M6 supply pins. M8 and M9 carry power only,
and the block's signal wiring uses M2 to M7.

7.2 Bump model
--------------

The block's IR drop analysis feeds each rail from 16 um bumps at a 50 um pitch. The VSS
array is offset from the VDD array by 25 um in both directions, and both are centred on
the outline, so the pad centres are at

* VDD: x = 19.542 + 50 i um (i = 0 to 10), y = 11.540 + 50 j um (j = 0 to 5), 66 pads;
* VSS: x = 44.542 + 50 i um (i = 0 to 10), y = 36.540 + 50 j um (j = 0 to 5), 66 pads.

Each pad feeds every strap of its rail under it, at points 4 um apart along the strap.
The read-back of ``make views`` checks that every feed point lies on a supply pin of
its rail in the LEF (720 points for each rail, R35 views).

7.3 IR drop
-----------

The specification's limit is 3% static IR drop per rail. Because the drops of the two
levels add, the whole 3% is shared between them, 1.0% for the partition, fed at its M6
pins, and 2.0% for the top, fed at the bump points of section 7.2. A share for the
chip's own drop above the M9 straps, in its bumps and package, is not given. Both
drops are taken at full load, on the workload's phase with every port at line rate.
The measured drops are given in the following table.

=========  =====  ================================  ======================
Level      Limit  Measured                          Run
=========  =====  ================================  ======================
partition  1.0%   0.63% (4.4 mV) at 69.0 mW         R35, partition run
top        2.0%   VDD 1.70% (11.9 mV), VSS 1.75%    R35, top after its ECO
                  (12.3 mV) at 573.8 mW
=========  =====  ================================  ======================

The sign-off check places each partition's current at the centre points of its M6
supply pins. A VSS and a VDD M7 strap therefore stand 0.4 um either side of each
partition's centre column (section 7.1), and the worst drops are at those centres, VDD
at ``u_port4`` and VSS at ``u_port1``. With M7 straps every 6.4 um and none aligned to
the centres, the top dropped 2.29% and 2.51% (Kenton-HRE run record R34, section 4).

7.4 Power
---------

The SRAM power is an estimate of 3.0 mW per ``fakeram_256x64`` and 2.0 mW per
``fakeram7_256x32`` (Kenton-HRE specification, section 11). An instance holds 32 and 16
of them, 128 mW by the estimates. The power figures measured so far are given in the
following table.

================================================  ========  ============================
Figure                                            Value     Source
================================================  ========  ============================
sign-off power of one partition, SRAMs included   69.0 mW   R35, partition run
of it in the SRAMs                                33.0 mW   R35, partition run
sign-off power of the block, partitions included  573.8 mW  R35, top after its ECO
standard cells, full load, typical corner         312.0 mW  ``make power`` in R35
standard cells, all ports idle, typical corner    15.8 mW   ``make power`` in R35
================================================  ========  ============================

The sign-off figures are the power of the workload's phase with every port at line
rate (6682.5 to 7054.5 ns of the testbench's run), as the sign-off runs report it. The
SRAM figure is the macros' Liberty power with the estimates above added. The ``make
power`` figures replay the workload's busy and idle phases on the netlists with
extracted wires and count standard cells only.

8 Placing four instances
========================

The block was built and analysed in orientation R0 only, with the north edge (receive
pins) toward the link layers and the south edge (core-side pins) toward the switch core
(Kenton-HRE specification, section 10.1). A mirrored instance (MY) would reverse the
port order along both edges and put the east pins on the west edge. It has not been
analysed.

The IR drop figures hold only where the chip's bumps fall at the positions of section
7.2 relative to each instance's origin. Four instances in R0 keep them if their
origins differ by whole multiples of 50 um in both directions. Any other placement,
rotation or mirror moves the block's M9 straps against the bumps, and its drop has not
been analysed.

A spacing between instances, or a halo, is not given. The LEF obstructs M1 to M8 from
x = 1.08 um to the east edge over the full height, so no chip wiring can cross an
instance below M9, and every signal reaches the block at its north, south or east edge.

9 Estimates and limits of the views
===================================

The following points limit what the views show.

* The SRAMs (``fakeram7_256x32`` and ``fakeram_256x64``) have a typical-corner Liberty
  view only. The block's SDC derates them by 10% in place of 5%, and every timing figure
  that passes through them, the partition's views and the top's views included, is an
  estimate. Their power figures are estimates too.
* The ASAP7 kit has no layout for these SRAMs, so their cells are empty in both GDS
  files, as the GDS merge of each level reports in R35.
* The partition's Liberty is written from its final database with the extracted
  parasitics of a sign-off run on that database, the corner's own SPEF in each session.
  Up to R23 the step found no SPEF and estimated the wires from placement, which put the
  input constraints 27 ps to 70 ps off for setup and 69 ps to 27 ps off for hold.
* The partition's Liberty is scalar: each input's setup is characterised at an input
  transition of 60 ps and its hold at none, and the clock pin at 15 ps. The control
  inputs (``rst_n``, ``pipe_clk_en``, ``scan_en``, ``scan_in``, ``tbl_*`` inputs) carry
  60 ps as ``max_transition``, which the top's repair meets and its sign-off checks. The
  receive and feedthrough inputs carry no limit, because the feedthrough wires cross a
  column channel where no repeater stands; flat timing reads them at their own
  transitions. On R23's top, a 197 ps transition at a partition's ``rst_n`` doubled the
  delay of the delay cell behind the pin, which only flat timing showed.
* The Liberty views carry no on-chip variation. The top's slow view written without the
  SDC's derates equals the view written with them, byte for byte (``make views-derates``
  at ``ece27ff`` on R35's databases, and in R36). The chip's derates apply to the
  block's arcs.
* The flow's timing model step takes the maximum clock tree path of ``clk`` from the
  network delay of the latest sink, a partition's clock pin, and leaves out the
  partition's internal latency. In R35 the step's own views gave 468.0 to 484.5 ps at
  the slow corner and a maximum below the minimum at the fast corner (315.9 against
  431.0 ps).
  ``make views`` therefore replaces both clock tree paths of each clock pin with the
  latency that the timer reports over every register (section 4).
* The Liberty views list VDD and VSS as input pins without timing.
* Bit 10 of every ``coreN_route`` is 0 by design (Kenton-HRE interface specification,
  section 5). The top drives it from a tie cell at each of the eight pins, so the top's
  view has no arc for ``core0_route[10]`` to ``core7_route[10]``. Bit 0 of
  ``s_axi_bresp`` and ``s_axi_rresp`` is constant, and ``s_axi_awaddr[1:0]`` and
  ``s_axi_araddr[1:0]`` are not read, so they have no arc either.
* The views are written from the databases that R35 signed off and timed flat. A later
  database replaces them, and ``make views`` writes them again from it.
* The read-back of ``make views`` times the top's netlist with its SPEF, its SDC and the
  partition's Liberty view, and reports slack without judging it. There the worst setup
  slack at the slow corner is +11.5 ps at ``g_station[1].u_station.tbl_wdata[26]`` and
  the worst hold slack at the fast corner is +15.7 ps at
  ``u_table_master.counter_read[5]``, the same slacks as the top's sign-off run (R35
  views). Paths inside a partition appear there only through its Liberty view, and
  only flat timing times them with the top's wires.
