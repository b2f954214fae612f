==================================================================
R21 Top with table row stages, a split clock tree and no channel wires
==================================================================

1 Run
=====

``make top-final`` (8 threads) on R18's partition, at commits ``638bfa7`` and
``0833960`` (the second mends global routing, below), then the top's whole sign-off run
without ``--record``. Against R20 the top changes in four ways:

* RTL: a table row stage for each partition row in the east column, which registers the
  broadcast and the row's response, with the row's read data ORed along its band; and
  bit 10 of every route field tied at the core pins (Kenton-HRE specification, section
  7.3; Kenton-HRE design review, rows D4 and D5). The partition is unchanged.
* Clock: the partitions' tree splits in the east column into a north-strip branch and a
  row-channel branch of equal length, each with its repeaters in its own band; no clock
  wire runs in a column channel. The climbs' wide rule is gone; every trunk net keeps
  twice the minimum spacing on M2 to M7 at the minimum width.
* Routing: the six column channels are blocked on M2 to M7, together with the free strip
  inside each partition edge.
* Global routing runs with M8 in its range at no capacity (``top_channel_block.tcl``);
  detailed routing gets M2 to M7 back (``top_route_layers.tcl``).

A first attempt at ``638bfa7`` ended in global routing with 987 overflows (936 on M3, 51
on M5): four nets between the south strip and the row channel (the core reset's buffers
and a repeater net) were routed straight over the south partitions on M3, where the
abstract obstructs it. Its congestion report gave the cause: the 2D capacity over every
partition was 0. The global router blocks the top layer of its range over a macro that
obstructs the layer below, so M7 over a partition had no tracks. R20's routed top agrees:
each M7 piece longer than 20 um lay within 1 um of a partition edge or in a channel.
With the range taken to M8 at no capacity, M7's resources rose from 406,425 to 1,509,248
and global routing ended with no overflow.

.. image:: images/kenton_hre_6_final_r21.png
   :width: 700

2 Result
========

=======================  ===================================================================
Stage                    Figures
=======================  ===================================================================
placement                slow setup +48.1 ps (ideal clock; R20 -0.2 ps), table paths off the
                         list
clock tree               partition pins 567.3 to 570.6 ps at the slow corner on placement
                         parasitics; 138 delay buffers in the branch balance
global routing           0 overflow, 482,059 um; after repair setup -9.8 ps on its estimates
detailed routing         0 violations
channel wires            0 nets in each of the six column channels (``make channel-wires``;
                         R20: 22, 1, 79, 2, 102 and 2); 22 M7 pieces over partitions
=======================  ===================================================================

The top's whole sign-off run ended ``SIGNOFF FAIL``, 26 checks passed:

.. code-block:: text

   FAIL  slack        29 of 31 items passed
         fail setup/func/SS: -0.043693 ns, u_core_reset.release_shift[3] to
              g_row[0].u_row.master_rdata[11]; 19 of 15267 endpoints miss, by 0.4807 ns
         fail pending/hold/*: nothing fails under the pending row: remove the row
   OPEN  electrical   11 of 13 items passed (1 pin, place15051/A 0.3241 ns at SS)
   PASS  crossings, constrained, clocks, drc, ir, lvs, routing, gatesim, mutants
   FAIL  levels       hre_port: no run of its own has judged this GDS
   FAIL  record       11 of 22 items passed

===========  ==================================================================
Check        Figures (R20 in brackets)
===========  ==================================================================
setup        -43.7 ps at the slow corner, 19 endpoints, 0.48 ns in all, every
             one on the core reset's fan-out from ``u_core_reset.release_shift[3]``
             (-130.9 ps, 66 endpoints, table paths)
hold         +19.0 ps slow, +16.5 ps typical, +6.4 ps fast (-36.0 ps fast)
slew         1 pin, 0.3241 ns against 0.32 ns (84 to 102 pins, 0.545 ns)
clocks       port skew 29.8 ps slow, 7.8 ps typical, 11.8 ps fast (49.6 ps fast);
             clock slew 47.5 ps
drc          0 markers (2 of M4.W.3)
crossings    0 unlisted (8); constrained: 0 unconstrained endpoints (8)
ir           VDD 0.96%, VSS 0.78%, without the partitions' power (below)
===========  ==================================================================

The partition's own run in the same build folder passed every check but record: the
testbench's workload phases start 512 ns later, since a table access now takes two
cycles more each way, and the record still held R18's times. It is run again with
``--record``, and the levels check of the top follows it. Without a passing run of the
partition, the top's power check counted no power in the partitions (8.9 mW against
174 to 175 mW with it, R20 and R22), so this run's IR drop figures are low and stand for
nothing; R22 reads 1.31% and 1.48% with the partitions' power.

3 Cause
=======

The table paths and the column-channel crossings are gone. What misses is the core
reset's synchronous fan-out: ``release_shift[3]`` in the east column reaches every
core-domain register with a reset term in one cycle, up to a die width away (the row
stages' read-data registers and the idle detector of port 0). The path has 857 ps of data
delay. Its launch register hangs on the registers' branch and its capture registers on
the regional branches of the partitions' tree, which part at the clock pin, so the 5%
derates cost about 85 ps against it. On sign-off's parasitics the regional branches arrive
at 841 to 855 ps at the slow corner and the registers' branch at 882 ps; the partition
pins arrive at 550 to 561 ps (the tree stage estimated 567 to 571 ps). The flow's repair
had left -9.8 ps on its own estimates at global routing.

4 Next
======

* Setup repaired to a 40 ps margin over the flow's estimates, and the slew and
  capacitance margins raised to 20% (R22).
* The partition's sign-off run again with ``--record``, then the top's with it.
