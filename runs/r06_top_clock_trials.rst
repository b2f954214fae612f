======================================
R06 Top clock tree trials on the views
======================================

1 Run
=====

Three trials of the top's clock tree stage (``do-cts``, 4 and 5 threads) on the placed top
of the same commit, with the partition's views written from its clock-tree database
(before the registered table response). Each clock pin feeds a buffer for the
partitions' clock pins, a buffer for the top's registers and the top's clock gate; the
tree builder grows one tree below each, and the top's branches are balanced against the
partitions' pins plus the partition's internal latency from its slow view (264.6 to
327.0 ps, midpoint 295.8 ps).

2 Result
========

The trials are compared in the following table. Slacks are before timing repair.

=====  ================================================  ===========  =========  =========
Trial  Change                                            Partition    Setup      Hold
                                                         pins (ps)    (ps)       (ps)
=====  ================================================  ===========  =========  =========
1      first structure                                   495          -286.5     -121.3
2      ``-distance_between_buffers 50``                  493          -297.3     -125.6
3      clock wires cut at 60 um after the tree,          469          -288.6     -74.4
       cluster cells fixed at the pins
=====  ================================================  ===========  =========  =========

The worst setup path of trial 1 ran from ``u_port0.tbl_rdata[31]`` through the row's OR
bus to ``u_table_master.access_read_data[31]``.

.. code-block:: text

   535.5 ^ u_port0/clk (hre_port)
   691.4 1226.9 v u_port0/tbl_rdata[31] (hre_port)
   198.2 1491.2 v _21810_/Y (OR4x1_ASAP7_75t_SL)
   120.0 1742.8 v place12884/Y (BUFx6f_ASAP7_75t_L)
        1865.6 v u_table_master.access_read_data[31]$_SDFFCE_PP0P_/D
        -665.1   slack (VIOLATED)

Trial 2's hold repair stopped at the buffer limit (RSZ-0060 after 5,480 buffers), with
3,938 endpoints, all on partition input pins, below the 10 ps margin.

3 Cause and fix
===============

The partition's clock-to-output arc of ``tbl_rdata`` was 691 ps, because the read data
was decoded after its register, so the die-wide OR bus had 300 ps less than the budgets
assume. ``tbl_ack``, ``tbl_err`` and ``tbl_rdata`` are now registered in the partition.

The partitions' branch spans the die, and most of its delay was in long wires, while the
top's registers were delayed by a chain of buffers. The two track each other at the slow
corner, where they are balanced, and part at the fast corner, where cells speed up and
wires do not. Cutting the branch's wires at 60 um took half the hold miss away. The rest
is left to hold repair, with the delay cells freed and the buffer limit raised to 40%.

4 Not checked here
==================

These trials used the partition's clock-tree views and were stopped in or after hold
repair. Their figures decide the scripts only.
