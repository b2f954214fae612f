========================
Kenton-HRE specification
========================

1 Design overview
=================

Kenton-HRE is the receive-side header rewrite engine of a CXL 3 port-based-routing
switch, serving eight x8 ports at 1.0 GHz in ASAP7. Each link layer delivers CRC-checked
256-byte flits as 64-byte beats, at most one a cycle. The engine looks up the egress
port and class of every request header, rewrites the source and destination IDs of
headers that enter on an edge port, replaces the flit CRC and passes the flit to the
switch core with one route field per slot position. There is no backpressure, so every
forwarded beat leaves a fixed number of cycles after it arrives.

The hardened partition ``hre_port`` serves one port and is placed eight times, as
``u_port0`` to ``u_port7``, under the top level ``kenton_hre``. The top adds the AXI4-Lite
slave, the table master, per-port counters and idle detectors, and the reset
synchronizers. Its ports, registers and access rules are given in the Kenton-HRE
interface specification. The planned size is about 218,000 placed cells and 48 SRAM
macros (section 13).

The units are listed in the following table. The package ``hre_pkg`` holds shared
constants and types.

==================  =========  =========  ==============================================
Unit                Level      Clock      Function
==================  =========  =========  ==============================================
hre_port            partition  clk        pipeline registers, clock gates, wiring
hre_parser          partition  clk        slot decode, payload count, flit enable and mode
hre_lookup          partition  clk        one per lane, translation and routing reads
hre_table_port      partition  clk        table and CONTROL access, free-cycle arbitration
hre_rewrite         partition  clk        SPID and DPID crossbar
hre_crc             partition  clk        CRC-64 partial map, fold and insertion
hre_feedthrough     partition  clk        station F1 for the other row's port
hre_sram_256x32     partition  clk        wrapper of ``fakeram7_256x32``
hre_sram_256x64     partition  clk        wrapper of ``fakeram_256x64``
hre_clock_gate      partition  clk        wrapper of ``ICGx1_ASAP7_75t_R``
kenton_hre          top        clk, aclk  partitions, die pins, read-data OR buses
hre_axi_slave       top        aclk       AXI4-Lite slave, one transfer at a time
hre_csr             top        aclk       global registers, handshake to the table master
hre_table_master    top        clk        table, CONTROL and counter access
hre_table_row       top        clk        one per partition row, table-path registers in
                                          the east column at the row's band
hre_table_station   top        clk        one per port, table-port registers at its pins
hre_counters        top        clk        one per port, 48-bit flit and status counters
hre_idle            top        clk        one per port, receive idle detector
hre_reset_sync      top        clk, aclk  one per reset domain
hre_sync            top        clk, aclk  two-flop synchronizer
==================  =========  =========  ==============================================

2 Flit layout
=============

2.1 Beats and slots
-------------------

A flit is 256 bytes long and is delivered as exactly four beats of 64 bytes. Flit byte
n is byte n mod 64 of beat n / 64 (integer division), and byte i of a beat is
``data[8*i+7:8*i]``. The ``start`` signal marks beat 0. The flit bytes are used as shown
in the following table.

=============  ====================  =============================================
Flit bytes     Content               Treatment
=============  ====================  =============================================
0 to 1         flit header           passed unchanged
2 to 15        slot 0                parsed
16s to 16s+15  slot s, s = 1 to 14   parsed
240 to 241     credit return         passed unchanged
242 to 249     CRC                   replaced (section 5)
250 to 255     FEC                   set to zero
=============  ====================  =============================================

Slot position p (0 to 3) of beat k holds slot 4k + p. Position 0 of beat 0 begins at
flit byte 2, and position 3 of beat 3 (bytes 240 to 255) is not a slot. A beat therefore
carries up to four slots, and a flit carries 15.

2.2 Header slot format
----------------------

Byte 0 of a slot holds the slot code in bits [3:0]. The codes that mark a header are
listed in the following table, and any other code marks a slot that is not a header.

====  ===========  ====================  =============
Code  Name         Kind, ID              Payload slots
====  ===========  ====================  =============
0x1   MEM_REQ      0, LD-ID              0
0x2   MEM_DATA     0, LD-ID              4
0x3   CACHE_REQ    1, cache ID           0
0x4   CACHE_DATA   1, cache ID           4
====  ===========  ====================  =============

The fields of a header slot are given in the following table, with bytes counted from
the slot's first byte. Every bit not named here passes unchanged.

==========  ====  ======  ==========================================
Field       Byte  Bits    Notes
==========  ====  ======  ==========================================
code        0     [3:0]   bits [7:4] unchanged
SPID[7:0]   1     [7:0]
SPID[11:8]  2     [3:0]   bits [7:4] unchanged
DPID[7:0]   3     [7:0]
DPID[11:8]  4     [3:0]   bits [7:4] unchanged
ID[6:0]     5     [6:0]   LD-ID or cache ID, bit 7 unchanged
==========  ====  ======  ==========================================

2.3 Payload slots
-----------------

A MEM_DATA or CACHE_DATA header is followed by exactly four payload slots. They are
counted in slot order across beats and flits, so slot 14 is followed by slot 0 of the
next flit. A payload slot is never parsed, whatever its code bits hold, and a data
header code in a payload slot is payload. The count belongs to the port and follows
every flit whose start beat the port captures, forwarded or discarded. It is zero after
a core reset and after a beat outside a flit. Payload that the link still owes across a
core reset is therefore parsed, and the parse can stay out of step with the link's
stream for more than one flit (Kenton-HRE interface specification, section 4). A data
header that overruns is still followed by its four payload slots.

3 Function
==========

3.1 Per header
--------------

Each port works in edge or fabric mode, set by its CONTROL register. The outcome for
each header is given in the following table. Every header takes a lane except an
overrun, so misses and fabric headers count against the lookup schedule of section 4.

===================  ====================  ===========  ==================  =======  ===========
Case                 SPID and DPID         Translation  Routing read        Status   Port, class
===================  ====================  ===========  ==================  =======  ===========
edge, VALID = 1      replaced by entry's   read         by entry's DPID     ROUTED   from entry
edge, VALID = 0      unchanged             read         none                MISS     0, 0
fabric               unchanged             none         by header's DPID    ROUTED   from entry
overrun              unchanged             none         none                OVERRUN  0, 0
===================  ====================  ===========  ==================  =======  ===========

3.2 Tables
----------

The translation table (256 x 32 bits) is addressed by {kind, ID[6:0]}, so LD-IDs and
cache IDs have separate rows, and the routing table (4,096 x 8 bits) by DPID. The entry
fields are given in the following table.

===========  ========  =================================================
Table        Bits      Field
===========  ========  =================================================
translation  [11:0]    SPID written into the header
translation  [23:12]   DPID written into the header and used for routing
translation  [24]      VALID, 0 gives a miss
translation  [31:25]   stored and read back, not used
routing      [4:0]     egress port
routing      [7:5]     class
===========  ========  =================================================

3.3 Route field
---------------

The core side carries one 11-bit route field for each slot position p of the beat, in
``coreN_route[11p+10:11p]``. Its bits are given in the following table.

=======  =========================================
Bits     Field
=======  =========================================
[0]      valid, 1 for a header slot
[5:1]    egress port
[8:6]    class
[10:9]   status, 0 ROUTED, 1 MISS, 2 OVERRUN
=======  =========================================

Every position that holds no header (a payload slot, a slot with another code, or
position 3 of beat 3) carries 0 in all 11 bits.

4 Lookup schedule and overrun
=============================

A header arrives in the cycle in which its beat is held in P2. Headers are served in
arrival order, by beat and then by slot position. In each cycle up to ``HEADER_LANES``
headers are issued, the oldest first. A header that cannot be issued within S cycles of
its arrival is an overrun. It takes no lane, passes unchanged with status OVERRUN, and
the headers behind it keep their order.

The schedule is defined exactly by the following walk over the headers of a port in
arrival order. Let a be the header's arrival cycle and f the earliest cycle, not before
the last issue, in which fewer than ``HEADER_LANES`` headers have been issued. The
candidate cycle is t = max(a, f). If t > a + S the header is an overrun and f does not
change, otherwise the header is issued in cycle t. The window S and the traffic that
runs at line rate are given in the following table.

============  =====  ==========================================================
HEADER_LANES  S      Line rate without overrun
============  =====  ==========================================================
2             2      any beat with up to two headers, and short bursts of three
                     or four headers in a beat
1             5      any flit of up to four headers, including slots 11 to 14
                     followed by slots 0 to 3 of the next flit
============  =====  ==========================================================

The following table works through a flit at ``HEADER_LANES`` = 2 with request headers
in slots 1 to 11 and no gaps, beat 0 arriving in cycle a.

====  =======  ==============  =========================  ==================
Beat  Arrival  Header slots    Issue cycles               Overrun
====  =======  ==============  =========================  ==================
0     a        1, 2, 3         a, a, a+1                  none
1     a+1      4, 5, 6, 7      a+1, a+2, a+2, a+3         none
2     a+2      8, 9, 10, 11    a+3, a+4, a+4, none        slot 11
====  =======  ==============  =========================  ==================

Slot 11 would be issued in cycle a+5, after its window ends at a+4, so it passes
unchanged with route field 0x401.

The second example is the worst burst at ``HEADER_LANES`` = 1. Slot 11 arrives with
beat 2 in cycle a, slots 12 to 14 with beat 3 in cycle a+1, and slots 0 to 3 of the
next flit with its beat 0 in cycle a+2. One header is issued per cycle, in cycles a to
a+7, so slot 3 of the second flit is issued at a+7 = (a+2) + 5. This burst sets S = 5.

The first header of a beat is never an overrun. In the last cycle of its window its
beat is the oldest one with pending headers, so the first lane takes it. The status of
slot position 0 is therefore never OVERRUN, and bit 10 of the route field is always 0.
Synthesis finds this bit constant and drives the partition pin from a tie cell.

5 CRC
=====

Every forwarded flit gets a new CRC with the parameters given in the following table.

===============  ==========================================================
Parameter        Value
===============  ==========================================================
polynomial       0x42F0E1EBA9EA3693 (CRC-64/ECMA-182)
initial value    0
reflection       none, each byte is taken most significant bit first
final XOR        none
coverage         flit bytes 0 to 241 after rewriting, in byte order
placement        byte 242 = CRC[63:56], and so on to byte 249 = CRC[7:0]
FEC              bytes 250 to 255 = 0
check value      0x6C40DF5F0B497347 over the ASCII string "123456789"
===============  ==========================================================

The RTL computes the CRC one beat at a time with linear maps. Let M be the map from a
512-bit beat to the CRC of that beat from a zero state, A512 the matrix that advances a
CRC state by 512 zero bits, and B112 the inverse of the matrix that advances it by 112
zero bits. The state is zero before beat 0, and each beat k updates it as
S(k+1) = A512 S(k) xor M(beat k). Bytes 50 to 63 of beat 3 (flit bytes 242 to 255) are
masked to zero before M is applied. These are 112 zero bits, so S(4) is the CRC of
bytes 0 to 241 advanced by 112 bits, and the CRC is B112 S(4).

M is computed in the stage before P8. In the stage before P9 the state is updated for
beats 0 to 2, and for beat 3 the CRC is formed directly as
(B112 A512) S(3) xor B112 M(beat 3). Both products are fixed matrices applied in
parallel, so each CRC bit is an XOR of at most 128 terms (about seven levels) and the
fold fits one stage.

6 Pipeline and latency
======================

The partition pipeline is listed stage by stage in the following table. A stage is
named by its register, and the work is done in the cycle before the register captures.

==========  ==========  ============  ======================================================
HL = 2      HL = 1      Register      Work in the cycle before it
==========  ==========  ============  ======================================================
P1          P1          receive       capture ``rx_*``, data gated by ``rx_valid``
P2          P2          parse         slot decode, payload count, field extraction,
                                      enable and mode sampled per flit, discard
P3 to P6    P3 to P9    lookup        header issue at ages 0 to S, translation and
                                      routing reads, results into the beat's entry
P7          P10         rewrite       crossbar writes SPID and DPID
P8          P11         CRC partial   512-to-64 map of the rewritten beat
P9          P12         output        state update, CRC and FEC insertion in beat 3,
                                      drives ``core_*``
F1          F1          feedthrough   in the other row's partition
==========  ==========  ============  ======================================================

A header issued in cycle c presents its translation address to the lane's 256x32 SRAM
during c, from the stage that holds its beat, and the SRAM latches it at the end of c.
The entry comes out during c+1 and is registered as the translation result. In the same
cycle it drives the routing SRAM address (the entry's DPID on an edge port, the
header's on a fabric port), the design's only SRAM-to-SRAM path. The routing row comes
out during c+2 and its byte, selected by DPID[2:0], is registered at the end of c+2.
Both results go into the result entry that travels with the beat.

A header that arrives in cycle a is issued at a+S at the latest, so its translation
result is registered at the end of a+S+1. Its beat is then in stage P(S+4), so the
crossbar works in that stage's cycle and writes P(S+5). The route result is registered
one cycle later and reaches the output with the beat. The partition therefore has
2 + (S + 2) + 3 = 7 + S stages, and the die-pin latency adds one F1 station. The
resulting latency is given in the following table.

============  =====  ================  ==  ======================
HEADER_LANES  S      Partition stages  F1  Die pin to die pin
============  =====  ================  ==  ======================
2             2      9                 1   10 cycles
1             5      12                1   13 cycles
============  =====  ================  ==  ======================

Latency counts clock edges from the cycle in which a beat is on the ``rxN`` pins to the
cycle in which it is on the ``coreN`` pins. Every port passes exactly one F1 station,
even ports after their own partition and odd ports before it, so latency is the same on
every port. The translation result is registered because the typical-only SRAM view
carries a 10% derate, which leaves no margin on a path from the SRAM output through the
crossbar. That costs one stage, and the parallel CRC fold saves one.

7 Memories and table access
===========================

7.1 SRAMs
---------

Each lane holds its own copy of both tables in the SRAMs listed in the following table.

===========  ===============  ===============  ========  ===========  ===========  =============
Table        Macro            Wrapper          Per lane  HL = 2       HL = 1       Size (um)
===========  ===============  ===============  ========  ===========  ===========  =============
translation  fakeram7_256x32  hre_sram_256x32  1         2            1            8.36 x 42.0
routing      fakeram_256x64   hre_sram_256x64  2         4            2            16.72 x 42.0
===========  ===============  ===============  ========  ===========  ===========  =============

The design holds 48 macros at ``HEADER_LANES`` = 2 and 24 at 1. The routing table is
split by address as follows. DPID[11] selects the SRAM, and only that SRAM is enabled
for a lookup. DPID[10:3] is the row, and the entry is ``row[8*DPID[2:0] +: 8]``.

Read data is valid in the cycle after a read with ``ce_in`` = 1 and is unknown after a
cycle without one, so read data is used only in the cycle after its read. The macros
have no write mask, so a write replaces a whole row. SRAM contents are not reset.

7.2 Table access in the partition
---------------------------------

Software reaches the tables through the top's table master and the partition's
``tbl_*`` port. For the routing table ``tbl_addr`` is the word DPID[11:2], so
``tbl_addr[9]`` selects the SRAM, ``tbl_addr[8:1]`` is the row and ``tbl_addr[0]``
selects the 32-bit half of the row. For the translation table ``tbl_addr[7:0]`` is the
row. An access is served as follows.

* A CONTROL access (``tbl_sel`` = 2) is applied at once and acknowledged two cycles
  later, without a free cycle.
* A table read reads lane 0's SRAM in a free cycle and returns the 32-bit word.
* A table write reads lane 0's row in a free cycle, replaces the bytes enabled by
  ``tbl_wstrb``, and writes the row to that SRAM in every lane in one cycle in which no
  lane reads it. It is acknowledged after the write.

A table read needs one free cycle of lane 0's copy of the SRAM it reads, whatever the
other lane reads. A write cycle needs a cycle in which no lane reads the SRAM, and
lookups always have priority. What a waiting access sees at the ports, including its limit, is given in the
Kenton-HRE interface specification, section 8. A pending access holds the root clock
gate open, and the table port drives an SRAM only in a cycle in which its own pending
flag holds the gate open, so an SRAM is never written on a stopped clock. A core reset
aborts an access, and nothing is written unless the write cycle has already happened.
The acknowledge, error and read data leave the partition from registers, one cycle after
the access ends, because the top's read-data OR bus spans the die.

7.3 Table access at the top
---------------------------

The table master sits in the east column, up to a die width from a partition's table
pins. Each partition has a table station, ``hre_table_station``, beside its control pins:
one register stage for the request (``tbl_req`` and the broadcast fields) on the way in,
and one for the acknowledge, error and read data on the way out. The rows' read-data OR
buses start at the stations' output registers, so every table wire between the master
and a partition is a path from one top register to another, and no partition path
shares its cycle with a die-width wire. The request is a level held until the master
sees the acknowledge, and the acknowledge and read data are one-cycle pulses, so the two
station cycles add latency and change no outcome: the partition's wait count and limit
are its own, and the master drops the request only after the delayed acknowledge.
The stations were added after the first routed top (R12), whose sign-off run showed
the read-data bus at -425 ps and the broadcast at -220 ps at the slow corner.

Each partition row also has a row stage, ``hre_table_row``, in the east column at its
own band: the north row's at the north strip and the south row's at the row channel. It
registers the broadcast fields and the four requests of its row on the way out, and the
row's acknowledges, errors and read data on the way back. The read data of the row's four
stations is ORed along the band, west to east, ahead of the row stage, and the master
ORs the two rows' registered read data. No table net then joins the north strip and the
row channel: every table wire runs along one band, where repeaters can stand, and the
two bands meet only in the east column, which has rows from the south strip to the north
strip. Before the row stages, the broadcast net and the OR gates served stations of both
rows, and their wires crossed between the bands through the 2 um column channels, 140
to 190 um with no repeater and 164 to 205 ps each: the top's setup missed by 130 to 140
ps on these paths in R19 and R20. The row stages add one cycle each way, which changes
no outcome for the reason above, and the AXI, table and reset tests of the testbench
pass unchanged with them.

8 Clocks, resets and clock gating
=================================

8.1 Clocks
----------

The clocks are given in the following table.

=====  ========  =========  ==========  ==============================================
Clock  Port      Mode func  Mode shift  Notes
=====  ========  =========  ==========  ==============================================
clk    clk       1.0 ns     10 ns
aclk   axi_clk   2.0 ns     10 ns       synchronous, rises with every other ``clk``
                                        edge, either phase
=====  ========  =========  ==========  ==============================================

Clock uncertainty is 30 ps for setup and 8 ps for hold in both modes. Timing uses a 5%
early and late derate on cells and nets, and 10% on the SRAMs because their views are
typical only. The two clocks are timed as synchronous. Every signal from ``clk`` to
``aclk`` is held until the other side acknowledges it, so the function does not depend
on which ``clk`` edges ``aclk`` rises with.

8.2 Resets
----------

The two reset pins are asynchronous and active low. Each is sampled in its own domain
by ``hre_reset_sync``, a two-flop synchronizer followed by a short hold chain, and the
synchronized reset stays asserted for at least 4 ``clk`` cycles (core) or 2 ``aclk``
cycles (AXI) after the synchronizer sees the pin released. Every register uses a
synchronous reset, because no ASAP7 scan flip-flop has an asynchronous one.
Data-path registers and SRAM contents are not reset. The synchronized core reset is
registered into the ``aclk`` domain for the AXI slave, and each partition registers its
``rst_n`` input once before use. What each reset clears is given in the following
table.

=========  ======  =============================================================
Pin        Domain  Cleared or set while asserted
=========  ======  =============================================================
rst_n      clk     partition valid, start and control registers, CONTROL (every
                   port disabled), payload counts, counters and the snapshot,
                   idle detectors (``pipe_clk_en`` = 1), table master and any
                   table access in progress
axi_rst_n  aclk    AXI slave and its outputs, STATUS, ACCESS_LIMIT, IDLE_CYCLES
=========  ======  =============================================================

Each domain can be reset alone. What the ports do during and after each reset, and the
first access after it, are given in the Kenton-HRE interface specification,
section 11.

8.3 Clock gating
----------------

Every clock gate is an ``ICGx1_ASAP7_75t_R`` behind ``hre_clock_gate``, sized up to
``ICGx4_ASAP7_75t_R`` by the clock tree scripts where it drives a tree. The gates follow
these rules.

* Valid, start and route-valid bits and every control register run on the free clock.
  Gates cover only data registers and SRAMs, so a held valid always clears.
* The P1 data gate is enabled by ``rx_valid``, and the feedthrough data gate by
  ``ft_in[512]``.
* The root gate sits near the partition clock pin and covers the data registers of P2
  to Pn (n = 9 or 12) and all SRAMs. Its enable is ``pipe_clk_en``, or any of P1 to Pn
  valid, or a table access pending, or the partition reset.
* Below the root gate, a stage's data group may have its own gate, enabled by the valid
  of the data that it captures.
* The root gate is open while the partition is in reset, so that every register with a
  reset sees clock edges. The data-group gates follow their valids in reset too, because
  the registers behind them have no reset.
* Every gate is open whenever ``scan_en`` = 1, through the gate's SE pin.

The root enable rises in the cycle after a beat enters P1 and never falls while work is
in flight. The idle detector's minimum count (Kenton-HRE interface specification,
section 10) exceeds the 13-cycle die-pin latency, so ``pipe_clk_en`` never drops while a
beat seen at the die pin is still on its way to the partition that processes it.

8.4 Clock trees
---------------

Every clock gate of the partition sits in a root cluster at the clock pin, so that no
gate is a leaf of another tree. Each branch starts at the pin with exactly two cells
ahead of its tree, as given in the following table.

===========  ============  ====================  ===================================
Branch       First cell    Second cell           Sinks
===========  ============  ====================  ===================================
data groups  root gate     data gate (8)         gated data registers of P2 to Pn
direct       root gate     direct buffer         other registers behind the root gate
memory       root gate     memory buffer         the six SRAMs
free         level buffer  free buffer           valid, start and control registers
first gates  level buffer  P1, F1 and row gates  P1 data, F1 data, table row
===========  ============  ====================  ===================================

A tree of ``BUFx12_ASAP7_75t_L`` is grown below each of the 14 branch nets, and delay
buffers at the branch roots then bring every branch's mean arrival at its sinks within
10 ps of the latest branch's. The gates' enables are launched at the full insertion and
captured at the pin, so the insertion delay is kept near 340 ps at the slow corner. On a
branch that a gate drives, the delay buffers stand ahead of the gate, on its clock pin
alone, so that the gate takes its clock as late as its branch allows and its enable has
that much more of the cycle.

Two inputs, ``ft_in[512]`` and ``rx_valid``, enable a gate of the first gates' row and
feed registers on the free branch beside it. The gate takes its clock early (setup) and
the registers late (hold), so without more the pin's window at the top was narrower than
any cell's spread between the corners (R25). The register side of each such input, the
loads on the enable net other than the gate, therefore takes delay cells after the
split, at the tree stage ahead of the timing repair: until data that changes at the
gate's own clock arrival would meet hold at those registers with the hold margin at the
fast corner, or until the register side's setup slack at the slow corner would fall to
the gate's own, so that the gate still sets the pin's setup need.

The top follows the same rule with a buffer for the partitions' clock pins, a buffer for
its own registers and its clock gate at each clock pin. The tree builder grows the trees
below the registers' buffer and the gate. The partitions' branch is a designed tree,
because the builder's tree put the eight partition clock pins 374 to 669 ps from the
clock pin (R10). Each partition's clock pin lies at the middle of its north edge, so each
column's two pins share one x, the north row's in the north strip and the south row's at
the row channel. No clock wire runs in a column channel, which has no rows for a
repeater: R19 and R20 climbed there, and signal wires beside a climb changed its load
after the trim (R19: 36.8 fF against 12.6 fF, the north pins of two columns 77 ps late at
the fast corner). The tree splits in the east column, which has rows from the south
strip to the north strip, as given in the following table. Every cell is a
``BUFx12_ASAP7_75t_L``, and no wire is longer than 70 um.

===========  ===========================  ============================================
Level        Cells                        Placement
===========  ===========================  ============================================
trunk        repeaters                    up the east column from the clock pin to the
                                          split point, halfway between the row channel
                                          and the north strip
branches     1 buffer and repeaters each  from the split point, one up to the north
                                          strip and one down to the row channel, of
                                          equal length
band trunk   repeaters in each band       west along the band to the root, midway
                                          between columns 1 and 2
half         1 buffer and repeaters       from the root to the point between the
                                          columns of each pair
pins         1 buffer for each pin        at the pin's x in its band
===========  ===========================  ============================================

The two bands' trees are alike buffer for buffer and wire for wire, so the north and
south pins track each other at every corner (R21: pins 550 to 561 ps at the slow corner
on sign-off's parasitics). Every net of the trunks keeps twice the minimum spacing on
M2 to M7 at the minimum width; a rule of twice the width left M4.W.3 markers (R20). A
trunk down the east column and west along the south strip feeds regional branches there,
and is built only when the south strip holds top registers.

The eight pins are then trimmed to the latest by ``BUFx2`` delay buffers at their own
buffers (1.6 ps apart at the tree stage in R17), and the top's registers and gate are
balanced against the pins plus the partition's internal latency, which the top reads as
the midpoint of the clock tree paths in the partition's slow view. The top's clock gate
is fed by a buffer of its own, and the delay that balances its branch stands ahead of the
gate, so that its enable is captured as late as the registers that launch it. The
balance aligns each branch's mean; the spread inside a branch is the tree builder's.

With one register branch for the whole die, the builder spread the top's registers over
698 to 988 ps at the tree stage in R17, latest at the table stations in the west columns
and earliest at the table master in the east column, and that spread fell on the stations'
read-data path into the master and on the idle detectors' receive registers. The top's
registers outside the east column therefore hang on the partitions' tree: they are
grouped by column and by band (north strip, row channel, south strip), and each group
gets a branch of its own, whose root ``BUFx12_ASAP7_75t_L`` sits at the group's centre in
its band and is driven from the column pair's net of the partitions' tree in the same
band. The tree builder
grows a small tree below each regional root, and the balance raises each regional branch,
like the others, to the common target. Only the east column's registers stay on the
registers' buffer at the clock pin.

9 Modes and scan
================

The design has two modes. In ``func`` the clocks run at 1.0 ns and 2.0 ns and
``scan_en`` is 0. In ``shift`` both clocks run at 10 ns, ``scan_en`` is 1 by case
analysis, and every clock gate is open. The design is full scan. The chains are given
in the following table.

=========  =======  ==================  ======  =================================
Level      Chains   scan_in, scan_out   Domain  Length
=========  =======  ==================  ======  =================================
partition  4        [4p+3:4p]           clk     about 1,400 flip-flops each
top        2        [32], [33]          clk     set at the first synthesis
top        1        [34]                aclk    set at the first synthesis
=========  =======  ==================  ======  =================================

The top's chains are no longer than the partitions'. Scan cells are swapped in and the
chains stitched after synthesis by the project's odb scripts, because ``scan_replace``
fails on ASAP7, so ``scan_out`` is tied to 0 in the RTL. The ASAP7 scan flip-flops
(SDFH) have only a QN output, so a bit shifted through a chain of n flip-flops arrives
inverted when n is odd. Chain lengths are recorded in runs/.

10 Floorplan
============

10.1 Arrangement
----------------

The die holds two rows of four partitions. Column c (0 to 3, west to east) holds
``u_port(2c)`` in the north row, placed R0, and ``u_port(2c+1)`` in the south row,
placed MY. From west to east the die has a 5 um margin, four partition columns with
2 um channels between them and a 20 um column for the top logic. No signal runs between
columns, because every bus crosses the rows, so the column channels only separate the
partitions' power grids. They are blocked on M2 to M7 for the top's wiring; a net that
joins two bands crosses a partition on M7 or runs through the east column. From north to south the die has a 13 um strip for the receive
buffers and the north row's control wiring, the north row, a 12 um row channel that also
carries the south row's control wiring, the south row and a 6.5 um strip for the
core-side buffers. Receive pins lie on the north
edge and core-side pins on the south edge, both in port order, and AXI4-Lite, clocks,
resets and scan on the east edge.

Inside the master, the own data path runs straight down the west half in bit-slice
order, from the receive register at the north edge to the output register at the south
edge, and the feedthrough runs straight down the east half. Feedthrough bit i is core
bus bit i, where bits 0 to 511 are ``core_data``, bit 512 ``core_valid``, bit 513
``core_start`` and bit 514 + j ``core_route[j]``.

The pins follow the mirror rule. ``ft_in[i]`` lies at x = W - x(core bus bit i), and
``ft_out[i]`` at x = W - x(receive bit i) for i up to 513, where W is the partition
width and x is measured in the master. ``ft_out[557:514]`` continue the feedthrough
group at the same pitch. With the south row mirrored, every bus crosses the row channel
as straight vertical wires, passes the other row once through a feedthrough and meets
both die edges in port order. The bit order of odd ports is mirrored on both die edges.

Every edge signal pin is on M5, two tracks (0.096 um) apart. M5 tracks lie at
0.012 + 0.048k um, and a mirrored pin at W - x lies on a track only when
W mod 0.048 = 0.024 um, so W is chosen that way and partition origins lie on the
0.048 um grid. The pin groups are given in the following table.

=======  ===========  ========================  =====  ============
Edge     Part         Pins                      Count  Span (um)
=======  ===========  ========================  =====  ============
north    west half    ``rx_*``                  514    49.3
north    centre       clock, reset, ``tbl_*``,  120    11.5
                      ``evt_status``, scan
north    east half    ``ft_in``                 558    53.6
south    west half    ``core_*``                558    53.6
south    east half    ``ft_out``                558    53.6
=======  ===========  ========================  =====  ============

The north edge has 1,192 pins on 2,729 M5 tracks and the south edge 1,116.

10.2 Partition size
-------------------

Partition utilization counts standard cells and macros over the core. Physical-only
cells (taps, fill and decap) are excluded, as they are from the netlist that sizes the
partition. The partition is sized for 47% from the cell area of the first scan netlist,
as a square side rounded up to W mod 0.048 = 0.024 um, with the height rounded up to
whole placement rows. The estimate before synthesis is derived in the following table.

===========================  ===================================  ==========
Item                         Basis                                Area (um2)
===========================  ===================================  ==========
SRAMs                        4 x 702.24 + 2 x 351.12              3,511
scan flip-flops              about 5,600 x 0.3645 (SDFHx1)        2,041
CRC map, SRAM hold buffers   estimate                             1,260
other logic                  about 10,000 cells x 0.125           1,250
total                                                             8,062
core at 47%                  8,062 / 0.47                         17,153
===========================  ===================================  ==========

The estimate gives a side of about 131.0 um. The scan netlist at RTL freeze sets the
core to 131.058 x 130.950 um (47.01%) and the outline to W = 133.224 um with a 1.08 um
core margin, which meets the mirror rule. At ``HEADER_LANES`` = 1 the SRAMs take
1,756 um2 and the same rule applies.

The six SRAMs sit in the east half in two groups of three, one per lane. A group is a
row of macros 42.0 um tall, ordered from west to east as a 256x64 placed MY, an 8 um
pin channel, the 256x32, an 8 um pin channel and a 256x64 placed R0, so that every
macro's pins face a channel. A group is 57.8 um wide and fits the 65.5 um east half.
Lane 0's group is flush with the north and east core edges and lane 1's with the south
and east core edges. The pin channels hold placement rows for the hold buffers that the
SRAM inputs need. The feedthrough crosses the groups on M5 and M6, and its register
lies in the band between them. Both SRAMs of a lane's SRAM-to-SRAM path lie within
25 um.

10.3 Strips, channels and die
-----------------------------

Each strip and channel is sized so that its wiring uses under half of its horizontal
tracks. M4 and M6 give 20.8 and 15.6 horizontal tracks per um, 36.5 together. The
control wiring of one row is 173 wires at the east end, made of 67 broadcast wires
(``tbl_write``, ``tbl_sel``, ``tbl_addr``, ``tbl_wdata``, ``tbl_wstrb``, ``tbl_limit``,
reset and ``scan_en``), the row's 34-wire read-data OR bus with acknowledge and error,
and 18 wires for each of the four partitions. It needs at least 2 x 173 / 36.5 = 9.5 um,
so the north strip needs at least 10 um and the 12 um row channel uses 39%. The north
strip is 13 um, because it also holds the 4,112 receive buffers. The vertical buses
cross the strips and the row channel on M5 without horizontal tracks. The south strip
carries no horizontal bus and holds the 4,464 core-side buffers in 6.5 um. The east
column is 20 um wide and holds about 11,000 top cells.

The die size at RTL freeze is given in the following table. Every figure is a multiple
of the 0.012 um grid, and the partition outline is 133.224 um square.

===============  ===============================================  =========
Direction        Items                                            Size (um)
===============  ===============================================  =========
west to east     5.04 + 4 x 133.224 + 3 x 2.04 + 20.028           564.084
south to north   6.48 + 133.224 + 11.976 + 133.224 + 13.176       298.080
===============  ===============================================  =========

The die is 1.89 times as wide as tall.

11 Budgets and limits
=====================

Budgets count from the mean clock arrival at the registers of each level. The top's
clock tree is balanced so that its own registers and the partitions' internal
registers share one insertion delay, and each partition abstract carries its internal
clock latency. Flat timing of all nine netlists with their parasitics is the
reference. The port budgets are given in the following table. Minimum input and
output delays are 0 ps, and the top's ports are driven by ``BUFx4_ASAP7_75t_R`` and
loaded with 10 fF.

==========================  =======  =========
Path                        Top      Partition
==========================  =======  =========
inputs                      400 ps   450 ps
outputs                     550 ps   600 ps
AXI4-Lite, each way         1000 ps
==========================  =======  =========

At the top the first two rows apply to the ``rx*`` and ``core*`` pins, and in the
partition to every input and output except ``clk``. The partition figures add 50 ps for
the strip buffer.

A partition-to-partition path leaves the source pin at most 1000 - 600 - 30 = 370 ps
after the clock, spends about 30 ps in the row channel and reaches the receiving pin
at about 400 ps, within the 450 ps that the receiving partition assumes.

The partition's interface groups, their budgets and the measured worst slack are given
in the following table, in mode func, setup at the slow corner and hold at the fast
corner. The partition alone is its sign-off netlist and extracted parasitics under its
own constraints (``make port-interfaces``); flat timing is all nine netlists with
their parasitics (``make flat-interfaces``), over the paths through the group's pins in
all eight instances. Both come from run R35, at ``70b8edf``.

================  ======  ================  ===============  ===============
Group             Budget  Pins              Partition alone  Flat timing
                                            setup / hold     setup / hold
================  ======  ================  ===============  ===============
receive           450 ps  ``rx_*``          +156.7 / +6.5    +5.3 / +30.9
feedthrough in    450 ps  ``ft_in``         +133.2 / +5.3    +34.1 / +33.7
control in        450 ps  ``rst_n``,        +31.1 / +12.8    +34.2 / +43.8
                          ``pipe_clk_en``,
                          ``tbl_*`` inputs
scan in           450 ps  ``scan_in``       +209.9 / +10.7   +37.9 / +42.3
core out          600 ps  ``core_*``        +139.9 / +48.9   +147.4 / +34.6
feedthrough out   600 ps  ``ft_out``        +87.0 / +53.1    +89.4 / +30.9
control out       600 ps  ``tbl_ack``,      +97.8 / +69.5    +565.3 / +45.0
                          ``tbl_err``,
                          ``tbl_rdata``,
                          ``evt_status``
scan out          600 ps  ``scan_out``      +132.9 / +73.2   +180.7 / +115.2
================  ======  ================  ===============  ===============

Flat timing reads the receive valids of the north partitions (``rx_valid`` of the
partition and ``ft_in[512]``, from the die pins ``rx0_valid`` to ``rx7_valid``) about
140 ps worse in setup than the partition alone. The top's path from the die pin takes
more than the 50 ps left to it, and the clock paths of the reference register and the
capturing register both run through the whole die's tree with 5% derate and no
common-path credit. The partition's ECO therefore recovers setup on its data inputs
(below), and in R35 the receive group keeps +5.3 ps in flat timing (``rx2_valid`` into
``u_port2``'s flit edge register). Both reports read the parasitics before the
constraints, as sign-off does, because the SDC takes the register nearest the mean
clock arrival as the budgets' reference, and that choice needs the extracted clock
wires. Read the other way round, flat timing put setup across the partitions'
boundaries at +17.1 ps at the slow corner (R35 at ``2d404a9``), and the partition alone
read its feedthrough inputs' hold at +2.6 ps, against +5.2 ps in its sign-off (R34).

The minimum input budget of 0 ps does not hold at the top: a receive valid from a die
pin reaches the feedthrough's valid register of a north partition, on the partition's
free-running branch, up to 23 ps too early at the fast corner (R24). The same pin,
``ft_in[512]``, enables the feedthrough's route-field clock gate, which sits on the
second level of the partition's tree ahead of its branch's delay buffers, so the pin
needs its data 48.5 ps before the clock pin's edge for setup and 119.0 ps after it for
hold at the fast corner, against 40.4 ps after and 72.5 ps after at the data pin beside
it (R24's fast view). The window left at the top, 17 ps between setup at the slow corner
and hold at the fast corner, is narrower than any delay cell's spread between the two
corners, so the top's delay cells (section 11.1) leave up to 9.0 ps of hold at three
north partitions' ``ft_in[512]`` (R25). The partition's tree therefore puts the gate's
branch delay ahead of the gate and delay cells on the pin's register side (section
8.4). The pin then needs 28.2 ps of setup and 18.9 ps of hold at the fast corner, and
125.7 ps of setup at the slow corner, and the top meets hold at every corner with no
repair (R27).

The partition's timing views are scalar. Each input's setup is characterised at an
input transition of 60 ps and its hold at none, and the clock pin at 15 ps; the views
are written from the final database with the extracted parasitics of a sign-off run on
it, one corner a session. The control inputs carry the 60 ps as a limit in the views,
which the top's repair meets and its sign-off checks.

The partition's clock is trimmed last, on its routed database, for the buses that
run from one partition to the next, timed with the parasitics of a sign-off run on that
database. Flat timing bars more than 30 ps of clock skew between a register that drives
``core_*`` or ``ft_out`` and the register of the next partition that captures it. That
skew is the partition's own spread between the source registers and the receiving
registers of the bus, and the tree stage sees it only on placement parasitics (R29: the
branches within 11 ps there, -38.6 ps on the core bus's route-status registers at
sign-off). The trim reads every register pair of the two buses, at the slow and fast corners:
the registers behind an output pin and those behind the input pin that it reaches in
the next instance (``ft_out`` to ``rx_*``, ``core_*`` to ``ft_in``), which in the
partition alone are its own registers behind that input. It gives the tree stage's delay buffers ahead of the
clock gates other buffers or delay cells (``BUFx2`` to ``BUFx5`` and ``HB1xp67`` to
``HB4xp67`` in each Vt flavor), delay only and within 45 ps of slew at their loads. A
move is taken when it lowers the sorted list of each bus's worst early and late pair at
both corners, compared worst first, by at least 0.5 ps; at most six moves are made.

Setup on the data inputs (``rx_*`` and ``ft_in``) is recovered next. Each delay cell on
a data-input path under 150 ps of setup slack at the slow corner, worst path first, may
become another delay cell of any size and Vt, if every path through it keeps 20 ps of
hold over the hold margin below at both corners and its loads stay within the slew
limit. Of the cells that bring the path to 150 ps, the one that leaves the most hold is
taken, and otherwise the one with the most setup. The reserve is the 120 ps that flat
timing loses on these inputs and the 30 ps setup reserve of the hold repair. In R32
three cells changed, which took ``rx_valid`` to the receive-start register from +100.3
to +154.7 ps and ``ft_in[512]`` to the feedthrough's valid register from +56.0 to
+158.5 ps alone. The receive start input, ``rx_start``, was above the reserve alone
(+161.9 ps) and loses 152 ps in flat timing, because its top-level segment is about 70
ps longer than the valids'.

Hold inside the partition is closed next, on the trimmed clock, by a delay cell beside
each endpoint under 8 ps of hold slack at the slow or the fast corner (6 ps left +4.9 ps
after the full reroute in R31, and 8 ps left +6.1 ps in R32 and +5.2 ps in R34 and R35; the trim's delay
cells slow down more at the slow corner, so a register behind them can miss hold there
first), timed with the same parasitics. An endpoint with less than 30 ps of
setup slack is left, and a cell is not lengthened below 3 ps of setup slack. The same
stage buffers every net whose loads come within 10% of the 320 ps slew limit at the slow
corner, with a ``BUFx4_ASAP7_75t_R`` at the driver for those loads (R27: one register
output with eight loads reached 320.1 ps). Every signal net is then routed anew from
its global routing guides, and the clock nets keep their wires, except the nets of
the trimmed cells: routing only the
changed nets beside the others as fixed shapes left end-of-line markers on M4 (R28),
and keeping the others' wires unheld stopped the router on a pin without an access
point (trials on R27's partition). Routed anew, R29's partition had 0 violations after
25 minutes. The partition's views and GDS come
from this final database, and the top reads nothing earlier.

The limit of 3% static IR drop per rail is shared between the levels, because their
drops add. The partition's share must also cover its M6 straps between the top's M7
straps, which its own run does not see, so the top's M7 straps over the partitions are
at most 20 um apart. They are 5.636 um apart for each rail, a 24th of the partitions'
pitch, with a VSS and a VDD strap 0.4 um either side of each partition's centre
column, where the sign-off check feeds the partition's current into the top's grid.
M8 and M9, which carry only supply, take straps of 2.0 um, the widest that the deck
allows, every 6.4 um.
Power and IR drop are taken at full load, on the phase of the testbench's workload in
which every port runs at line rate. The top's bumps of 16 um at a 50 um pitch are
modelled as points along the M9 straps under each pad. Idle power counts standard cells only and is taken
from the testbench's idle and workload runs at the typical corner.

The specification's limits are given in the following table, together with the clocks
of section 8.1 and the port budgets above. Synthesized cells may reach 1.5 times the
size setting.

=============================  ================  ========================
Limit                          hre_port          kenton_hre
=============================  ================  ========================
size setting (cells)           50,000            36,000
static IR drop                 1.0%              2.0%
routing layers                 M1 to M6          M1 to M7
top supply layer               M6                M9
macro power (256x64, 256x32)   3.0 mW, 2.0 mW
utilization                    47%
channels between partitions                      at most 12 um
line rate                      at least 100%     at least 100%
latency                                          at most 13 cycles
latency spread over ports                        0 cycles
SLVT share of cells            at most 32%       at most 32%
idle to full-load power                          at most 15%
=============================  ================  ========================

11.1 Hold at the top
--------------------

The top's hold is closed on its routed database by its ECO stage, timed on sign-off's
parasitics at the slow, typical and fast corners: the resizer's repair with the hold
margin of 20 ps, then, for each endpoint still under zero, delay cells before one pin of
its worst hold path, the cell input pin on that path with the most setup slack through
it. The pin takes cells only with 30 ps of setup slack at every corner, and the cell is
the smallest delay cell that reaches the hold margin, or the largest that keeps a setup
margin of 10 ps, up to three in series. The resizer's own buffers go at the driver of a
shared net, where the other loads' setup slack bars them (R24: it stopped at -31.8 ps
on ``g_port[2].u_idle.remaining[6]``). On R24's top the step lifted the fast corner's
worst hold from -29.4 ps to -9.0 ps at sign-off, with setup at +3.9 ps (R25). With the
partition's gate-enable delay cells of section 8.4, the routed top met hold at every
corner before the repair (fast corner +12.8 ps at sign-off), and the stage made only
three Vt swaps (R27). In R29 its four setup swaps broke hold at the fast corner
(-5.28 ps on a scan input), and the repair with a full reroute closed it (+18.2 ps at
sign-off). Ahead of the setup swaps, the stage trims the eight partition clock pins to
each other on sign-off's parasitics by Vt swaps of the partitions' tree below its
split, which keep every wire (R30: spread 9.5 to 5.5 ps).

12 Bus plan
===========

The bus plan per port is given in the following table for column c. A station is the
F1 register of the feedthrough that a bus passes, and the Cycles column counts the
registers that a bus passes outside the pipeline of the partition that processes it. The top routes up to M7, and M8 and M9 carry power.

=============  ====  ==========================================  ========  ============  ======
Bus            Bits  Path                                        Layers    Station       Cycles
=============  ====  ==========================================  ========  ============  ======
rx(2c)         514   die pin, north strip buffer, u_port(2c)     M5        none          0
rx(2c+1)       514   die pin, north strip buffer, u_port(2c)     M5, M6    F1 in         1
                     ``ft_in`` to ``ft_out``, row channel,                 u_port(2c)
                     u_port(2c+1)
core(2c)       558   u_port(2c), row channel, u_port(2c+1)       M5, M6    F1 in         1
                     ``ft_in`` to ``ft_out``, south strip                  u_port(2c+1)
                     buffer, die pin
core(2c+1)     558   u_port(2c+1), south strip buffer, die pin   M5        none          0
table access   67    east column, row stage of each row, along   M4, M6    row stage,    2
                     its band to each partition's table station            table
                                                                           station
read data      34    table station beside each partition, OR     M4, M6    table         2
                     gates along the band, row stage in the                station,
                     east column                                           row stage
events         9     partition pins to the counters' event       M4, M6    event         1
                     register beside them                                  register
per partition  18    ``tbl_req``, ``pipe_clk_en``, events, scan  M4, M6    none          0
=============  ====  ==========================================  ========  ============  ======

Vertical data wiring stays on M5 in the strips and the row channel and uses M5 and M6
where the feedthrough crosses the SRAMs. Every port passes the whole pipeline of one
partition and one F1 (section 6). Feedthroughs exist in all eight instances, and
``u_port(2c).ft_out[557:514]`` is unused.

The plan of each port is given in the following table. The processing partition adds
9 cycles and the F1 station 1, so every port has a die-pin latency of 10 cycles.

====  ==========  =================================  ===============================  ======
Port  Processed   Receive bus                        Core-side bus                    Cycles
====  ==========  =================================  ===============================  ======
0     u_port0     north pins, M5                     F1 in u_port1, M5 and M6         9 + 1
1     u_port1     F1 in u_port0, M5 and M6           south pins, M5                   1 + 9
2     u_port2     north pins, M5                     F1 in u_port3, M5 and M6         9 + 1
3     u_port3     F1 in u_port2, M5 and M6           south pins, M5                   1 + 9
4     u_port4     north pins, M5                     F1 in u_port5, M5 and M6         9 + 1
5     u_port5     F1 in u_port4, M5 and M6           south pins, M5                   1 + 9
6     u_port6     north pins, M5                     F1 in u_port7, M5 and M6         9 + 1
7     u_port7     F1 in u_port6, M5 and M6           south pins, M5                   1 + 9
====  ==========  =================================  ===============================  ======

The delays measured in run R35 are given in the following table, which
``scripts/bus_table.py`` printed from that run's logs of ``make flat-interfaces``
(flat timing of all nine netlists with their parasitics in mode func), run on the
sign-off folders after the top's ECO. For each bus and column the table takes the
worst setup path at the slow corner, and the segment is its top-level part, from the
output of the sending partition's or station's last cell, or the die pin, to the input
of the receiving partition's or station's first cell, or the die pin. The segment range covers the four columns, and each slack is the worst
of the four, with hold at the fast corner.

=============================  ====================  ===========  ==========
Bus                            Segment, slow corner  Setup, slow  Hold, fast
=============================  ====================  ===========  ==========
rx(2c), die pin to u_port(2c)  107.2 to 160.7 ps     +5.3 ps      +41.3 ps
rx(2c+1), die pin to F1        86.3 to 100.4 ps      +34.1 ps     +33.7 ps
rx(2c+1), F1 to u_port(2c+1)   20.5 to 62.4 ps       +395.1 ps    +30.9 ps
core(2c), u_port(2c) to F1     35.8 to 41.2 ps       +317.4 ps    +34.6 ps
core(2c), F1 to die pin        64.1 to 64.8 ps       +89.4 ps     +63.9 ps
core(2c+1) to die pin          64.0 to 89.7 ps       +147.4 ps    +61.8 ps
table access, station to pins  27.1 to 58.5 ps       +383.1 ps    +43.8 ps
read data, pins to station     33.5 to 41.9 ps       +590.9 ps    +45.0 ps
events, pins to registers      46.5 to 66.5 ps       +565.3 ps    +65.4 ps
=============================  ====================  ===========  ==========

Every bus meets setup and hold. The tightest are the two receive buses of the north
partitions, +5.3 ps into u_port(2c) and +34.1 ps into F1. The first's worst path is a
receive valid into a register on the partition's free-running branch (section 11), the
second's in columns 0 and 3 a receive valid into the feedthrough's clock gate, and in
columns 1 and 2 bit 242 of the data (``rx3_data[242]``, ``rx5_data[242]``), which
passes a hold delay cell of about 230 ps inside the partition. The longest segment is
that of rx(2c), up to 160.7 ps at the slow corner, where the strip buffers carry a
north pin's beat across the north strip to its partition's pin.

13 Sizing parameter
===================

``HEADER_LANES`` is the number of headers that a partition looks up in one cycle, a
parameter of ``hre_port`` with the values 1 and 2 and the default 2. The top
instantiates the partitions without an override, so the flow sets it at synthesis. At
1 the tables are halved, S is 5 and line rate holds only for flits of up to four
headers (sections 4 and 6).

At the first synthesis the placed cell count of the whole design is estimated for both
values, and the value whose count is nearest 218,000 is kept. The estimate of 8 x
25,000 + 18,000 cells is corrected from that synthesis, never padded or cut, because
the top's port buffers and counters alone give about 22,000. Both counts and the
chosen value are recorded in runs/.

The first synthesis gave the counts in the following table (run R01, with the placed
partition of run R02 and the placed top of run R04).

=========================================  ==============  ==============
Figure                                     HEADER_LANES 2  HEADER_LANES 1
=========================================  ==============  ==============
Partition cells at synthesis               27,046          30,920
Partition flip-flops                       6,080           8,032
SRAMs in the design                        48              24
Design at synthesis, with port buffers     about 237,000   about 268,000
Partition cells placed, taps included      31,298          not placed
Top cells placed, port buffers included    21,636          not placed
Design placed                              about 272,000   not placed
=========================================  ==============  ==============

One lane halves the tables but adds three 512-bit pipeline stages, so it is the larger
design. ``HEADER_LANES`` = 2 is kept. The planned size is corrected to about 272,000
placed cells (250,000 without taps and end caps) and 48 SRAMs.
