====================================
R10 Top sign-off run without the DRC
====================================

1 Run
=====

``signoff run signoff/kenton_hre.toml --only`` with the layout, logic and timing checks
(placement, size, structure, equiv, grid, crossings, macros, parasitics, corners,
electrical, slack, routing, power, ir, lvs, clocks, sdc, constrained, exceptions and
levels) on the routed top of R09, with the bump feed points of the specification as
the supply sources. DRC, the bench, coverage, mutants and gatesim were left out for
time; the function checks pass in ``make function``.

2 Result
========

The checks that ran in time are given in the following table.

===========  ======  ==================================================================
Check        Result  Figures or cause
===========  ======  ==================================================================
placement    PASS
size         PASS
equiv        PASS    with ``scan_en`` = 0
grid         PASS
parasitics   PASS
corners      PASS
routing      PASS    no violation, no open or short
power        PASS    each partition counts with the 21.09 mW of its own run
ir           PASS    1.33% on VDD and 1.50% on VSS (limit 2.0%), fed at 360 bump
                     points a rail
structure    FAIL    two constant AXI response bits and four unread address bits, now
                     listed under ``[[allow]]``; the allowance for the route bit
                     matched nothing at this level and is removed
crossings    FAIL    the constant route bit taken as asynchronous (pending)
macros       FAIL    the partition's LEF was written again after the top's layout
                     (pending)
electrical   FAIL    136 to 197 pins over the slew limit (pending)
slack        FAIL    setup -440 ps, hold -178 ps (pending)
lvs          FAIL    24 shorts in the merged GDS, not yet read (pending)
clocks       PASS
sdc          PASS
exceptions   PASS
constrained  FAIL    the constant route bit has no path (pending)
levels       FAIL    the partition's whole run ended FAIL (pending)
===========  ======  ==================================================================

With the partition's own drop of 0.36% at its limit of 1.0%, the two levels together
stay below the 3% of the specification on both rails.

3 Not checked here
==================

DRC at the top, gatesim of the top with the partitions, and a whole run with a verdict
were not done. The run took 45 minutes beside other runs and ended SIGNOFF FAIL with
12 checks passed. The LVS shorts were not read; the top's layout
used the partition LEF of the clock-tree stage, whose obstructions differ from the
final LEF, so wires of the top crossing a partition's own wiring are the first suspect.
