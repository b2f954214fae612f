===============================
R08 Partition full sign-off run
===============================

1 Run
=====

``make signoff-port`` (``signoff run signoff/hre_port.toml``) on the routed partition of
R07, every mode at every corner, about 24 minutes beside other runs. A second run with
``--record``, after the constant route bit was listed under ``[[allow]]``, writes the
partition's row of runs/signoff.csv.

2 Result
========

The verdict of the first run was SIGNOFF FAIL with 26 checks passed. The checks that
failed are given in the following table.

==========  =========================================================  ====================
Check       Item                                                       Now
==========  =========================================================  ====================
structure   ``core_route[10]`` is a constant output                    listed under
                                                                       ``[[allow]]``, by
                                                                       design
slack       hold/func/FF and hold/shift/FF, -4.8 ps, ``ft_in[512]``    pending
            to ``u_feedthrough.feed_valid``, 1 of 12,619 endpoints
record      runs/signoff.csv had no row                                written by ``--record``
==========  =========================================================  ====================

The main figures of the run are given in the following table.

=========================  ================  =========================================
Figure                     Value             Note
=========================  ================  =========================================
setup slack                +7.8 ps           func, slow corner
hold slack                 -4.8 ps           func and shift, fast corner
clock latency              302 ps            slow corner, mean at the registers
clock skew, port skew      55 ps, 30 ps      port registers within the 30 ps rule
power                      21.1 mW           18.3 mW of it in the six SRAMs
static IR drop             0.36% (2.5 mV)    limit 1.0%, fed over the M6 pins
placed cells               34,718            fill and taps excluded
DRC, LVS, routing          clean             DRC on 40 of 196 windows
gatesim, equiv, rtl        passed            equiv and rtl with ``scan_en`` = 0
=========================  ================  =========================================

The second run, with ``--record``, passed 27 checks and failed only slack, on the two
pending hold items. Its verdict line read as follows.

.. code-block:: text

   SIGNOFF FAIL hre_port (not signed off): 27 passed; failed: slack; not applicable:
   frozen, antenna, rebuilt, levels, faults, record

3 Not checked here
==================

The DRC deck ran on 40 of the die's 196 windows, and 12,256 markers of 14 rules that
stock blocks also break were not judged by it. Power and IR drop rest on the SRAMs'
stated power. The rtl check left 128 of 19,811 compare points to 20,000 random cycles.
The pending list was written while the second run was under way. A slack-only run
with the list (``--only slack``) reads ``open: slack``, so a whole run on this database
would end SIGNOFF OPEN. The partition's
timing views are written by the flow from placement-estimated parasitics, so their
clock tree paths equal those of the clock tree stage (329.7 ps at the slow corner).
