=======================================================
R13 Top trial: tree climbing in the column channels
=======================================================

1 Run
=====

``make top-final`` with 6 threads in a work folder of its own, beside R12, with four
changes that R12's tree stage called for. The partitions' tree climbs to the north strip
in the column channels between columns 0 and 1 and between columns 2 and 3, because the
router had taken R12's north pin wires round their partitions. The top's clock gate is
fed through a buffer of its own, and the delay buffers that balance its branch are put
ahead of the gate, because R12 captured its enable at the clock pin (-168.6 ps). Each
idle detector is held in a 30 um region of the north strip at its receive valid pin,
because R12 placed all eight in the east column (``pipe_clk_en`` -102.9 ps). Repair after
global routing was switched on, with the resistance-aware router.

2 Result
========

The stages gave the figures in the following table, from the flow's own logs.

=======================  ===================================================================
Stage                    Figures
=======================  ===================================================================
placement                detailed placement failed with the regions in place (DPL-0036);
                         it passed once the fences were released before legalization
clock tree               north pins 543.1 ps, south pins 456.0 to 457.2 ps, trimmed to
                         541.5 to 543.1 ps by 16 delay buffers; branches balanced to
                         827.7 to 849.7 ps against a target of 840.3 ps
repair at the tree       setup -344.6 to -208.3 ps, hold -133.0 to +1.9 ps, 927 hold
                         buffers, 1,183 buffers on 961 long wires
global routing           failed with congestion: 554 overflow (260 on M2, 143 on M3),
                         after 30 extra iterations and 25 minutes
=======================  ===================================================================

The gate's enable path and ``pipe_clk_en`` no longer appear among the worst paths at the
tree stage. The worst are now the table broadcast to ``u_port1`` (-208.3 ps),
``u_port7/tbl_ack`` to the table master (-207.9 ps) and ``rx0_valid`` into its idle
detector (-148.7 ps), where hold repair put three ``HB4xp67`` cells (389 ps at the slow
corner) in front of the detector's counter.

3 Cause
=======

The congestion report places 427 of the overflowing tiles at x = 140 to 200 um and
y = 260 to 298 um, the north strip above ``u_port2``, where the idle detectors of ports
2 and 3 sat among the receive buffers of ``rx2_data``, with their idle-limit buses. The
north strip has no room for the detectors at their pins. The tree, the gate and repair
after global routing were not judged on a routed database.

4 Not checked here
==================

Routing, the final report and sign-off were not run. The four changes are not in the
committed flow, which is R12's, and are kept on the branch ``top-r13``.
