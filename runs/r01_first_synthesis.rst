=============================================
R01 First synthesis and the header lane count
=============================================

1 Run
=====

Both partition variants were synthesized with the project synthesis script
(``make port-synth HEADER_LANES=2`` and ``HEADER_LANES=1``) at the slow corner, with
LVT, RVT and SLVT cells, no adder map, and clock gates inferred for register groups of
64 bits or more. The top was synthesized with the partition as a black box
(``make top-synth``). The counts come from ``flow/scripts/cell_count.tcl``.

2 Result
========

The counts of one partition are given in the following table.

===========================  ==============  ==============
Figure                       HEADER_LANES 2  HEADER_LANES 1
===========================  ==============  ==============
standard cells               27,046          30,920
without buffers and ties     24,763          28,638
flip-flops                   6,080           8,032
inferred clock gates         12              15
SLVT share                   23.3%           16.1%
standard-cell area           4,094.0 um2     4,755.1 um2
SRAM macros                  6               3
===========================  ==============  ==============

The top's own logic came to 12,145 cells before port buffers, and the flow adds about
8,600 port buffers in the strips.

3 Decision
==========

The estimate of the whole design at synthesis is 8 x 27,046 + 20,700, about 237,000
cells, at two lanes, and 8 x 30,920 + 20,700, about 268,000, at one. One lane halves
the tables but needs three more pipeline stages of 512 bits each, so it is the larger
design. HEADER_LANES = 2 is kept, because it is nearer the planned 218,000 cells, and
the design keeps its 48 SRAMs. The placed count of run R02 (31,298 cells a partition,
taps included) puts the design above the planned size, and the specification's
section on sizing states the corrected figure. Nothing was padded or cut.

4 Not run
=========

The one-lane variant was synthesized only. It was not floorplanned or placed.
