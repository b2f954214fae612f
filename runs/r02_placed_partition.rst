===========================
R02 First placed partition
===========================

1 Run
=====

``make port-place port-check`` on the two-lane partition: synthesis, floorplan from the
scan netlist's area, SRAM groups and pins by script, power grid, scan swap, global
placement with the scan stitch, timing repair and detailed placement, with the slow
and fast corners loaded and 8 threads. The timing below is at the slow corner with an
ideal clock, scan flip-flops, clock gates, 5% derates and 30 ps of uncertainty.

.. image:: images/hre_port_3_place.png
   :width: 400

2 Floorplan
===========

The scan netlist's standard-cell area is 4,537.2 um2 (flip-flops counted at their
scan-cell area) and the six SRAMs take 3,511.2 um2. At 47% this gives a core side of
130.86 um. With the core margin and the rule W mod 0.048 = 0.024 um the partition is
133.032 um wide, and the core is 130.842 x 130.680 um.

The floorplan script printed the following macro places (x and y in um).

.. code-block:: text

   north  gen_lane\[0\].u_lookup.u_route1.u_mem   fakeram_256x64    115.200  89.760
   north  gen_lane\[0\].u_lookup.u_trans.u_mem    fakeram7_256x32    96.816  89.760
   north  gen_lane\[0\].u_lookup.u_route0.u_mem   fakeram_256x64     70.080  89.760
   south  gen_lane\[1\].u_lookup.u_route1.u_mem   fakeram_256x64    115.200   1.104
   south  gen_lane\[1\].u_lookup.u_trans.u_mem    fakeram7_256x32    96.816   1.104
   south  gen_lane\[1\].u_lookup.u_route0.u_mem   fakeram_256x64     70.080   1.104
   region feedthrough                             559 cells          70.080  44.104  131.922  88.760

3 Result
========

The placement report and the constraint gate gave the figures below.

.. code-block:: text

   detailed place report_wns     wns max 0.00
   detailed place report_tns     tns max 0.00
   worst slack max 31.2          (u_table_port.state[1] to tbl_rdata[18])
   worst slack min -3.1          (u_table_port.row[3] to the lane 0 routing SRAM, ideal clock)
   [INFO GPL-1005] Routability final weighted congestion: 1.1162

The figures of the placed partition are given in the following table.

==========================  ============
Figure                      Value
==========================  ============
standard cells              31,298
taps and end caps           2,985
flip-flops (all scan)       6,080
scan chains                 4 x 1,520
SLVT share                  17.3%
utilization (placed)        48.1%
setup WNS, slow corner      +31.2 ps
setup TNS                   0
==========================  ============

The worst paths are partition outputs. ``tbl_rdata`` is decoded from the table port's
state through a select with a fanout of 32, which leaves 31 ps. The translation SRAM to
routing SRAM path has 172 ps, and the worst register-to-register path 252 ps.

4 Diagnosis and next step
=========================

The target of item 9 (WNS no worse than -50 ps at the slow corner) is met. Two
weaknesses remain. The west half, which holds the 512-bit data path and the CRC trees,
is dense, and the routability-driven placer ended at a weighted congestion of 1.12, so
global routing may overflow there. The ``tbl_rdata`` output can be driven straight from
a register to take its select off the output path. Both are inputs to the first full
pass.
