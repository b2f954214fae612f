==============================
R11 Flat timing of both levels
==============================

1 Run
=====

``scripts/flat_timing.tcl`` in sta, mode func, one session each for the slow and the fast
corner (2 threads, about 5 minutes each): the routed partition's netlist and SPEF from
its sign-off run (R08) in all eight instances, and the routed top's netlist and SPEF
from the run of R10. Mode shift was not run.

2 Result
========

The results are given in the following table.

=======  ========================  =========================  ==========================
Corner   Setup WNS, TNS (ps)       Hold WNS, TNS (ps)         Partition-to-partition skew
=======  ========================  =========================  ==========================
slow     -496.0, -45,722           -182.5, -7,615             -105 to -232 ps
fast     -98.8, -571               -185.2, -150,152           -88 to -113 ps (2 columns
                                                              shown)
=======  ========================  =========================  ==========================

The skew lines of the slow corner read as follows (capture minus launch, on the paths
from each north partition's feedthrough and core-side outputs into the south one).

.. code-block:: text

   Skew: u_port0 core to u_port1 skew -127.7 ps
   Skew: u_port2 core to u_port3 skew -158.0 ps
   Skew: u_port4 core to u_port5 skew -219.7 ps
   Skew: u_port6 core to u_port7 skew -231.6 ps

3 Cause
=======

The top's tree reaches the eight partition clock pins from the east clock pin with one
H-tree, and nothing balances the pins against each other. The trials of R06 put them
417 to 562 ps from the pin, so the south partitions, which capture from the north ones,
are clocked up to 230 ps early, which costs hold on every feedthrough and core-side
path between them and setup on the table and event paths of the far columns. Balancing
the eight pins to each other comes before any further work on the top's timing.

4 Not checked here
==================

Mode shift, and the skew rule's own bar of 30 ps at the fast corner beyond the two
columns that the summary line shows, were not read.
