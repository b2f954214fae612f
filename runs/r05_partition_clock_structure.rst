==========================================
R05 Partition clock tree by its own design
==========================================

1 Run
=====

``make port-cts`` with 8 threads on the placed partition of the same commit, whose
placement repeats R02 (slow-corner WNS +31.2 ps at the placement gate). The clock pin
feeds a root cluster placed at the pin: the root gate and a level buffer, then on the
second level the free, direct and memory buffers and the eight data gates below the root
gate, and the P1, F1 and row gates below the level buffer. The gates in the cluster are
sized to ``ICGx4_ASAP7_75t_R``. The tree builder grows one tree of ``BUFx12_ASAP7_75t_L``
below each of the 14 branch nets, with clock wires estimated on M5. The branches are
then balanced by ``BUFx4_ASAP7_75t_L`` delay buffers at their roots, and timing is
repaired against the constraints read again on the built tree.

.. image:: images/hre_port_4_cts.png
   :width: 500

2 Result
========

The branch means at the slow corner before and after the balance are given in the
following table (14 branches, 5,930 registers and 6 SRAMs).

==============  ==========  ==============  ==============  =============
Branch          Sinks       Before (ps)     After (ps)      Delay buffers
==============  ==========  ==============  ==============  =============
free            241         205.2           345.0           5
direct          32          208.3           351.6           5
memory          6 SRAMs     268.1           335.8           2
data gates (8)  512 to 648  260.7 to 341.5  331.8 to 351.4  0 to 3
P1 gate         513         213.4           335.7           5
F1 gate         552         233.8           329.1           4
row gate        65          172.3           346.9           7
==============  ==========  ==============  ==============  =============

The repair's own lines read as follows.

.. code-block:: text

   worst slack max -103.71        (before repair, root gate enable)
   worst slack min -61.75
   [INFO RSZ-0046] Found 5785 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 2673 hold buffers.
   worst slack max 1.09
   worst slack min 7.68

3 Cause and fix
===============

R03 left every clock gate as a leaf of the tree above it, so each gate level added a
whole tree's insertion and the gated registers were clocked up to 280 ps after the free
ones. Here every branch starts at the pin with two cells ahead of its tree, which leaves
a spread of 172 to 342 ps from tree depth alone, and the balance closes it to 23 ps.
A first trial with the gates left at ``ICGx1`` and a single buffer type gave 476 ps of
insertion and a clock-gating miss of 408 ps at the root gate's enable, because the
enable is launched from registers at the full insertion and captured at the pin. A
second trial added balance buffers one round at a time with a 5 ps tolerance, and
oscillated. Hold repair needed more than the default share of buffers until the delay
cells ``HB*xp67`` were freed for it.

4 Not checked here
==================

The figures are from placement parasitics. Skew inside each branch was not reported by
this run, and the flat skew at partition-to-partition paths comes with the routed run.
