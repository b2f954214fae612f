========================
Kenton-HRE design review
========================

1 Scope
=======

The implementation plan of Kenton-HRE was reviewed before any design work. The review
worked from the requirements and the plan only. It took concrete cases through the plan
step by step (area and pin counts against the floorplan, budgets across boundaries and
corners, clocks, power and the design's own hazards), recomputed the budgets, and kept
only faults that it could show with a failing case. Later changes to the architecture
got the same review. The design as specified in the Kenton-HRE specification and the
Kenton-HRE interface specification carries every fix.

2 Result
========

The result is given in the following table. Rows R1 to R13 are the findings on the
plan, rows L1 to L7 the cases found later, and rows D1 to D5 the deliberate differences
from the plan, D4 and D5 made after the RTL freeze. Test names are runs of the testbench, and the other entries are
physical runs recorded in runs/.

===  ========================================  ========  ========================================  ===========================
No.  Failing case                              Severity  Fix or reason for none                    Covered by
===  ========================================  ========  ========================================  ===========================
R1   At one header lane, headers in slots 1    serious   One in-order scheduler with a window      overrun, gaps, workload
     to 3 of one beat lost two lookups, and              of S = 5 at one lane (lookup stages
     slots 11 to 14 followed by slots 0 to 3             P3 to P9, 13 cycles). A header outside
     of the next flit need a lookup 5 cycles             its window passes with OVERRUN status.
     late.
R2   P1 and the feedthrough were gated by      serious   Valid, start and control registers on     drain, core_reset
     their own valid, so after the last beat             the free clock and gates on data only.
     the valid stayed high with its clock                The root enable also holds for any
     stopped and ``coreN_valid`` never fell.             valid in P1 to Pn, a pending access and
                                                         reset, and the idle count is at least
                                                         16.
R3   The first table write to an idle port     serious   A pending access holds the root gate      table
     landed on a stopped SRAM clock and was              open, and the table port drives an
     still acknowledged.                                 SRAM only while its own flag does so.
R4   Two headers in every beat of an edge      serious   One access at a time, an ACCESS_LIMIT     table, registers
     port use every SRAM cycle, so a table               that ends a waiting access with SLVERR
     write never ends and the enable write               and STATUS.TABLE_TIMEOUT, and CONTROL
     that would stop the traffic waits                   writes that never wait.
     behind it.
R5   A core reset during a write left the      serious   The core reset, registered into           core_reset, axi_reset
     AXI slave waiting for ever, and an AXI              ``aclk``, holds the ready outputs low
     reset during a read let the old data                and answers accepted transfers with
     answer the next read.                               SLVERR. After an AXI reset the core
                                                         domain finishes the access and drops
                                                         its response.
R6   An enable or mode write in mid-flit       serious   Enable and mode are sampled at the        mode_switch
     sent beats without a start, or used                 start beat and travel with the flit.
     translation data that was never read.
R7   At 122 um a side and 47% the partition    serious   The partition is sized from the first     first placed partition
     has no room for its logic beside                    scan netlist (about 131 um, die about
     3,511 um2 of SRAM, and 4 um pin                     585 x 294 um), with 8 um SRAM pin
     channels have no room for hold buffers.             channels that hold rows.
R8   The top's IR-drop share was below what    serious   1.0% for the partition and 2.0% for the   first grid run
     this platform reads at the die's power              top, M7 straps over the partitions at
     density, and the partition's own run                most 20 um apart, and bumps modelled as
     missed the drop along its M6 straps.                points along the M9 straps.
R9   A route is 8 bits of a 64-bit row with    minor     Read lane 0's row, merge by the strobes   table
     no write mask, so one entry's write                 and write the row to every lane.
     cleared its seven neighbours.
R10  With two lanes and three headers in one   minor     One route field and one event code per    overrun
     beat, the third had no lane and no                  slot position, each with its status.
     field to report in.
R11  The top's port buffers and counters       minor     The size is corrected from the first      first synthesis
     give about 22,000 cells against 18,000,             synthesis, and the top has three chains
     and one top chain would be 2.5 times                no longer than the partition's.
     the others.
R12  Mirrored pins at W = 122 um fall 8 nm     minor     W mod 0.048 = 0.024 um, edge pins on      floorplan check
     off the M5 tracks.                                  M5, origins on the 0.048 um grid.
R13  A one-cycle pulse from ``clk`` can fall   minor     Every ``clk`` to ``aclk`` signal is held  aclk_phase
     between ``aclk`` edges and be lost,                 until acknowledged, and a pin skew of
     depending on the ``aclk`` phase.                    20 ps is carried in the SDC.
L1   A payload slot whose code bits look       serious   Payload-slot tracking. The four slots     payload
     like a header was parsed and                        after a data header are never parsed,
     overwritten, and the new CRC hid it.                across beats and flits, and the count
     The count was also cleared by the                   follows discarded flits, so a port
     beats of a discarded flit, so a port                enabled during a flit parses the next
     enabled during a flit parsed the                    flit's first slots as payload.
     payload of its last data header as
     headers of the next flit.
L2   LD-IDs and cache IDs shared translation   serious   The translation address is {kind,         payload
     rows, so a cache message took a memory              ID[6:0]}.
     request's entry.
L3   After an AXI reset alone, a new access    serious   AXI ready stays low until the table       axi_reset
     could take the old access's response or             master is idle, and each access is
     move its address.                                   captured in the core domain at its
                                                         start.
L4   The AXI readies closed from a copy of     minor     The readies close from the core reset's   core_reset
     the core reset taken at ``aclk``, up to             second synchronizer stage, and the core
     two ``clk`` cycles after the core                   domain enters reset one cycle later, so
     domain had entered reset, so a                      no transfer is accepted while it is in
     transfer offered then was accepted and              reset.
     answered SLVERR.
L5   The AXI ready and valid outputs           minor     ``axi_rst_n`` gates every ready and       axi_reset
     followed ``axi_rst_n`` only after its               valid output from its fall, and the
     synchronizer, so ``s_axi_bvalid`` stayed            synchronizer's second stage and the
     high for two ``aclk`` edges with the                synchronized reset hold them low until
     pin low.                                            the slave is cleared.
L6   A reset in the ACK state of a table       minor     ``tbl_rdata`` is registered with the      make table-reset
     read left the row's word on                         reset, like ``tbl_ack``.
     ``tbl_rdata`` for a cycle without
     ``tbl_ack``.
L7   Power and static IR drop were signed      serious   Power and IR are taken on the phase       R34, R35
     off over the whole workload, about a                with every port at line rate. The
     third of full load (partition 20.7                  top's M8 and M9 run at 2.0 um every
     against 69.0 mW), so the top's 1.48% of             6.4 um, and its M7 straps every
     R31 scales to at least 4.7%, over its               5.636 um per rail, with a VSS and a VDD
     2.0% share.                                         strap 0.4 um either side of each
                                                         partition's centre column, where the
                                                         partition's current enters. The top
                                                         drops 1.75% at full load (R35; R34,
                                                         M7 every 6.4 um: 2.51%).
D1   The plan fed the translation SRAM         serious   The result is registered, so with S = 2   workload, first placed
     output unregistered into the crossbar,              the crossbar moves to P7 and the output   partition
     which leaves no margin for the 10%                  to P9. Latency is 10 cycles at two
     derate on the typical-only SRAM view.               lanes and 13 at one.
D2   Per-beat lanes at two lanes and a queue   minor     One scheduler serves both lane counts     overrun, workload
     at one were two designs to verify, and              with a window S of 2 or 5.
     a beat of three headers between empty
     beats still overran.
D3   With the result registered, splitting     serious   The fold is two fixed matrices applied    workload, first placed
     the 13-level serial CRC fold would take             in parallel, about seven XOR levels in    partition
     one lane to 14 cycles, over the limit               one stage.
     of 13.
D4   The table broadcast net and the read-     serious   A row stage for each partition row in     table, axi_reset,
     data OR gates served stations of both               the east column at its band registers     core_reset, R21
     rows, so their wires crossed between                the row's broadcast and its response,
     the north strip and the row channel                 and the row's read data is ORed along
     through the 2 um column channels, 140               its band. Two cycles more per access,
     to 190 um with no repeater: setup -130              no change of outcome.
     to -140 ps at the slow corner (R19,
     R20).
D5   ``core_route[10]`` of each partition is   minor     The top ties bit 10 at each core pin and  workload, R21
     constant by design, and its timing                  at the south partitions' ``ft_in[524]``,
     view has no arc for it, so sign-off                 and leaves the partitions' pins for it
     found eight unconstrained core pins and             unloaded. The partition is unchanged.
     eight unlisted crossings (R18, R20).
===  ========================================  ========  ========================================  ===========================
