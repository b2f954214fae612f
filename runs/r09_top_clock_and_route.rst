=========================================
R09 Top with all eight partitions, routed
=========================================

1 Run
=====

``make top-place`` and the top's clock tree, routing and final stages (5 and 6 threads) on the
commit that registers the partition's table response, with the partition's views
written from its clock-tree database of R07's run. The top's flip-flops were swapped for
scan cells at the floorplan and stitched after global placement into chains 32 (964),
33 (965) and 34 (128). Routing continues without repair after global routing.

.. image:: images/kenton_hre_6_final_r09.png
   :width: 700

2 Result
========

The stages gave the figures in the following table, from the flow's own reports.

=======================  ===================================================================
Stage                    Figures
=======================  ===================================================================
placement                die 564.084 x 298.080 um, 21,833 top cells, ideal clock: setup
                         -105.2 ps, fast-corner hold -26.6 ps
clock tree               partitions' pins at 470.7 ps, internal latency 266.4 to 329.7 ps
                         (midpoint 298.1 ps) from the slow view; top branches balanced to
                         756 to 769 ps with 63 delay buffers
repair at the tree       setup -268.1 to -121.3 ps, hold -79.1 to -64.7 ps, 981 hold
                         buffers, 176 repair buffers
global routing           0 overflow
detailed routing         0 violations after 5 iterations, 2 hours beside other runs
final report             slow setup -88.3 ps (TNS -36,895 ps), fast hold -11.6 ps (TNS
                         -40.3 ps), 104,576 top cells with fill, GDS with all eight
                         partitions merged
=======================  ===================================================================

Setup repair ended with 47 endpoints below zero (TNS -8,745 ps), the worst at
``u_port1/pipe_clk_en``, and the table master's read-data register and the per-port
event counters in the east column, fed from the far partitions, among them. The
remaining hold miss is at ``u_port0/ft_in[512]``.

3 Cause
=======

The read-data OR bus and the event lines cross up to 450 um of die in the cycle that
the partition budgets leave them (1000 - 600 - 30 = 370 ps at most). ``evt_status`` is
decoded from the partition's south-edge output registers and leaves at its north-centre
pin 540 to 590 ps after the partition's clock pin. Registering it at the pin, as was
done for ``tbl_rdata``, is the next RTL change. ``pipe_clk_en`` feeds the partition's root
gate, which the partition's own run times against its 450 ps input budget with slack to
spare; the path at the top was not read in this pass. The
clock-tree latency of the top is high (769 ps) because the partitions' branch spans the
die from the east clock pin.

4 Not checked here
==================

The top's full sign-off run, flat timing and the shift simulation on its final database
were not run at this commit. The final report's figures come from the flow's script
with its own parasitics.
