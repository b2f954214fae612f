===============================================
R03 Partition clock tree with the stock builder
===============================================

1 Run
=====

One trial of ``make port-cts`` on the placed partition of R02, with the stock tree
builder and the post-tree script that reads the SDC again and repairs timing.

2 Result
========

The run failed in hold repair. The tool's lines were as follows.

.. code-block:: text

   [INFO RSZ-0032] Inserted 6412 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.
   Error: cts.tcl, 90 RSZ-0060

   cts final report_wns   wns max -471.92
   cts final report_tns   tns max -324723.41

3 Diagnosis
===========

The stock builder balanced the gated and free branches coarsely. Clock latency at the
registers spread from 232 ps to 513 ps between the free branch (valid, start and
control registers) and the branches behind the root gate and the data gates. Every
path from a free-branch register into a late gated register then needed hold buffers,
and the setup side lost the same 280 ps. Port budgets now count from the mean arrival
at the registers (249 ps), which the post-tree script reads correctly.

4 Next step
===========

The partition needs its own clock structure, as the specification's clocking section
plans it: the root gate placed at the clock pin, a buffered trunk to the gated and free
branches with equal insertion, and the tree builder run below the trunk. This run is
kept as the failed baseline for that work.
