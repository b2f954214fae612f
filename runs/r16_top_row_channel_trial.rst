=======================================================
R16 Top trial: idle detectors beside their gate pins
=======================================================

1 Run
=====

``make top-final`` with 4 threads in a work folder of its own, from the flow of R13 with
two changes that R13's congestion called for. The south row's idle detectors were held
in 60 um regions of the row channel and the north row's in 60 um regions of the north
strip, each centred on its partition's ``pipe_clk_en`` pin, in place of R13's 30 um
regions at the receive valid pins. The resistance-aware router was switched off again.
Repair after global routing stayed on. The run was stopped by the end of its session
during that repair; its scripts are on the branch ``top-r16``.

2 Result
========

The stages gave the figures in the following table, from the flow's own logs.

=======================  ===================================================================
Stage                    Figures
=======================  ===================================================================
floorplan                11,098 cells held in the east column, 760 idle-detector cells in
                         their regions
clock tree               partition latency 266.4 to 329.7 ps in its slow view, mean taken
                         as 298.1 ps; north pins 541.5 to 543.1 ps, south pins trimmed
                         from 455.6 to 457.2 ps by 16 delay buffers; branches balanced to
                         a target of 840.3 ps with 60 delay buffers
repair at the tree       setup -323.0 to -201.0 ps, hold -136.2 to +2.1 ps
global routing           0 overflow, 481,054 um of wire, 5 minutes 36 seconds
repair after global      setup -351.6 ps at its start, 303 endpoints; -272.3 ps after 710
routing                  iterations, still at ``g_port[7].u_idle.remaining[4]``, when the
                         session ended
=======================  ===================================================================

3 Cause
=======

The worst endpoint at global routing was port 7's idle counter, which now sat in the
row channel beside its gate pin while its ``rx7_valid`` input came from the north die
edge, a partition height away: the regions moved R12's long wire from the detector's
output to its input. The other 302 endpoints were the table broadcast, the read-data
OR bus and the event lines, as in R12. Placement cannot cure either kind, so the next
run changes the RTL (R17): a table station at each partition's control pins, the event
wires registered first, and each south-row idle detector fed from the north partition's
feedthrough valid in the row channel.

4 Not checked here
==================

Routing, the final report and sign-off were not run.
