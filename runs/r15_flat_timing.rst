==============================
R15 Flat timing of R12 and R14
==============================

1 Run
=====

``make flat``: ``scripts/flat_timing.tcl`` in sta, one session for each mode and
corner (2 threads, about 5 minutes each), with the partition's netlist and SPEF from
its whole sign-off run on the ECO database (R14) in all eight instances, and the top's
from its whole sign-off run on R12.

2 Result
========

The results are given in the following table.

=====  ======  ======================  ======================  ===========================
Mode   Corner  Setup WNS, TNS (ps)     Hold WNS, TNS (ps)      Partition-to-partition skew
=====  ======  ======================  ======================  ===========================
func   slow    -416.8, -39,113         -78.2, -5,829           -67 to -193 ps
func   fast    -107.2, -709            -140.0, -96,026         --
shift  slow    +5.5, 0                 -132.4, -2,054          -67 to -170 ps
shift  fast    +410.4, 0               -166.2, -10,474         --
=====  ======  ======================  ======================  ===========================

The clock arrival at each partition's port registers in mode func at the slow corner
reads as follows (R11 gave -128 to -232 ps of skew on the same paths).

.. code-block:: text

   Mean over 50969 flip-flops 885.1 ps, 0 without a clock
     level     group              count    min ps    max ps   mean ps   off mean ps
     u_port0   inputs              1104     880.1     918.7     899.4          33.6
     u_port1   inputs              1147     814.8     853.8     833.9          70.3
     u_port6   inputs              1104    1000.6    1038.9    1019.9         153.8
     u_port7   inputs              1147     831.8     870.8     850.8          53.3
     top       inputs               197     777.9     807.2     797.7         107.2

3 Cause
=======

The north partitions' registers are clocked 50 to 170 ps after the south ones, although
the trimmed pins stood within 8 ps at the tree stage. The north pins' wires, which the
tree stage estimated as 145 um straight across each partition, were routed round it
through the column channels on M2 to M4 (R12). The worst setup path is the read-data
OR bus into the table master, as in sign-off, and the worst hold paths are the table
request lines into the partitions' table ports at the fast corner.

4 Not checked here
==================

The skew rule's own bar of 30 ps at the fast corner was not read beyond the summary
lines.
