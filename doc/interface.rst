==================================
Kenton-HRE interface specification
==================================

1 Overview
==========

Kenton-HRE has eight receive ports on the north edge of the die, eight core-side ports
on the south edge, and the AXI4-Lite slave, clocks, resets and scan on the east edge.
Port N (0 to 7) takes 256-byte flits from its link layer as four 64-byte beats and
passes every flit of an enabled port to the switch core with rewritten headers, a new
CRC and one route field per slot position. The flit layout, the function per header,
the lookup schedule, the CRC and the latency are given in the Kenton-HRE specification,
sections 2 to 6, and the port budgets in its section 11. Software fills the tables,
enables the ports and reads the counters through AXI4-Lite.

2 Top-level ports
=================

The ports of ``kenton_hre`` are listed in the following table in declaration order.
The receive and core-side ports repeat for N = 0 to 7, receive ports first.

=================  ===  =====  =====  ======  =========================================
Port               Dir  Width  Clock  Edge    Description
=================  ===  =====  =====  ======  =========================================
clk                in   1             east    core clock, 1.0 GHz
axi_clk            in   1             east    AXI clock, 500 MHz
rst_n              in   1             east    core reset, asynchronous, active low
axi_rst_n          in   1             east    AXI reset, asynchronous, active low
rxN_data           in   512    clk    north   beat of port N
rxN_valid          in   1      clk    north   beat present
rxN_start          in   1      clk    north   beat 0 of a flit
coreN_data         out  512    clk    south   rewritten beat of port N
coreN_valid        out  1      clk    south   beat present
coreN_start        out  1      clk    south   beat 0 of a flit
coreN_route        out  44     clk    south   route fields, 11 bits per slot position
s_axi_awaddr       in   16     aclk   east    write byte address
s_axi_awvalid      in   1      aclk   east
s_axi_awready      out  1      aclk   east
s_axi_wdata        in   32     aclk   east
s_axi_wstrb        in   4      aclk   east    byte enables
s_axi_wvalid       in   1      aclk   east
s_axi_wready       out  1      aclk   east
s_axi_bresp        out  2      aclk   east    OKAY or SLVERR
s_axi_bvalid       out  1      aclk   east
s_axi_bready       in   1      aclk   east
s_axi_araddr       in   16     aclk   east    read byte address
s_axi_arvalid      in   1      aclk   east
s_axi_arready      out  1      aclk   east
s_axi_rdata        out  32     aclk   east
s_axi_rresp        out  2      aclk   east    OKAY or SLVERR
s_axi_rvalid       out  1      aclk   east
s_axi_rready       in   1      aclk   east
scan_en            in   1             east    scan shift enable
scan_in            in   35            east    [4p+3:4p] partition p, [32] and [33] top
                                              ``clk`` chains, [34] top ``aclk`` chain
scan_out           out  35            east    as ``scan_in``, tied to 0 in the RTL
=================  ===  =====  =====  ======  =========================================

3 Partition ports
=================

The ports of ``hre_port`` are listed in the following table. Every port is on the
partition clock ``clk``. Budgets are input or output delays from the mean clock
arrival.

============  ===  =====  ==================  ======  =====================================
Port          Dir  Width  Edge                Budget  Description
============  ===  =====  ==================  ======  =====================================
clk           in   1      north, centre               partition clock
rst_n         in   1      north, centre       450 ps  synchronized core reset, active
                                                      low for at least 5 cycles
pipe_clk_en   in   1      north, centre       450 ps  root gate enable from ``hre_idle``
rx_data       in   512    north, west half    450 ps  beat
rx_valid      in   1      north, west half    450 ps
rx_start      in   1      north, west half    450 ps
ft_in         in   558    north, east half    450 ps  [511:0] data, [512] valid, [513]
                                                      start, [557:514] route
core_data     out  512    south, west half    600 ps  rewritten beat
core_valid    out  1      south, west half    600 ps
core_start    out  1      south, west half    600 ps
core_route    out  44     south, west half    600 ps  route fields
ft_out        out  558    south, east half    600 ps  ``ft_in`` registered once (F1)
tbl_req       in   1      north, centre       450 ps  access request
tbl_write     in   1      north, centre       450 ps  1 write, 0 read
tbl_sel       in   2      north, centre       450 ps  0 routing, 1 translation, 2 CONTROL
tbl_addr      in   10     north, centre       450 ps  routing word DPID[11:2], or
                                                      translation row in [7:0]
tbl_wdata     in   32     north, centre       450 ps  write data
tbl_wstrb     in   4      north, centre       450 ps  byte enables
tbl_limit     in   16     north, centre       450 ps  ACCESS_LIMIT
tbl_ack       out  1      north, centre       600 ps  one-cycle acknowledge, registered
tbl_err       out  1      north, centre       600 ps  with ``tbl_ack``, access timed out
tbl_rdata     out  32     north, centre       600 ps  read data, zero outside ``tbl_ack``
evt_status    out  8      north, centre       600 ps  2 bits per slot position
scan_en       in   1      north, centre       450 ps
scan_in       in   4      north, centre       450 ps
scan_out      out  4      north, centre       600 ps  tied to 0 in the RTL
============  ===  =====  ==================  ======  =====================================

Feedthrough bit i is core bus bit i (``core_data`` 0 to 511, ``core_valid`` 512,
``core_start`` 513, ``core_route[j]`` 514 + j). When the feedthrough carries a receive
bus, bits 0 to 513 hold ``rx_data``, ``rx_valid`` and ``rx_start`` in the same places
and bits 557 to 514 are tied to 0 at the top.

``core_route[10]``, the OVERRUN bit of slot position 0, is 0 by design, since the first
header of a beat is never overrun. The partition drives it as a constant, and its timing
view has no arc for it. The top leaves that pin and ``ft_out[524]``, which would carry
it, unloaded, ties ``ft_in[524]`` of each south partition to 0, and ties bit 10 of every
``coreN_route`` at the die pin (section 5).

Between the table master and a partition the request passes two registers, the row
stage of its partition row in the east column and the table station beside its pins,
and the response passes the same two on its way back.

The table master holds ``tbl_write``, ``tbl_sel``, ``tbl_addr``, ``tbl_wdata``,
``tbl_wstrb`` and ``tbl_limit`` stable and ``tbl_req`` high until ``tbl_ack``, then drops
``tbl_req``. At a core reset ``tbl_req`` falls at most one cycle after ``rst_n``. The partition takes no new access until ``tbl_req`` has been low for a
cycle. ``tbl_rdata`` is zero except in the ``tbl_ack`` cycle, so the top ORs the buses of
the four partitions of a row along its band, west to east, before the row stage, and
ORs the two rows in the master; ``tbl_err`` is only high with ``tbl_ack``.

4 Receive interface
===================

A flit is exactly four beats, each carried with ``rxN_valid`` = 1, and ``rxN_start`` is 1
on beat 0 only. Any number of idle cycles (``rxN_valid`` = 0) may come before each beat.
There is no backpressure, so the port takes every beat. ``rxN_data`` and ``rxN_start``
are ignored while ``rxN_valid`` = 0.

A port forwards a flit when its start beat is captured while the port is enabled
(section 9). Every other beat is discarded, that is not forwarded and not counted. A
flit whose start beat is captured while the port is disabled is discarded whole. A beat
with ``rxN_start`` = 0 is discarded after a core reset, after a discarded beat and after
the fourth beat of a flit, until the next start beat. The port's payload count follows
every flit whose start beat the port captures, forwarded or discarded, and is zero after
a core reset and after a beat outside a flit. After a core reset the port cannot know
the payload that the link still owes for a data header sent before it, so slots of the
following flits can be parsed wrongly, as headers or as payload, until the count is back
in step with the link's stream.

The link layer never raises ``rxN_start`` on beats 1 to 3. If it does, the output of
that port is undefined until after its next discarded beat or core reset.

5 Core-side interface
=====================

Each forwarded beat leaves on ``coreN_data`` with ``coreN_valid`` = 1 exactly the
pipeline latency after it arrived, so a flit leaves with the same gaps as it came in.
``coreN_start`` is 1 on beat 0. ``coreN_route`` carries the route field of each slot
position of the beat in the layout of the Kenton-HRE specification, section 3.3. There
is no backpressure, so the switch core must take every beat.

While ``coreN_valid`` = 0, ``coreN_start`` is 0 and every route valid bit
(``coreN_route`` bits 0, 11, 22 and 33) is 0. The other bits of ``coreN_data`` and
``coreN_route`` are undefined then. Discarded flits leave no beat, and ``coreN_valid``
stays 0 during a core reset (section 11).

Bit 10 of ``coreN_route``, the OVERRUN code bit of slot position 0, is always 0, because
the first header of a beat is never overrun. The die keeps the 44-bit field, and the top
drives that bit from a tie cell at each of the eight pins.

6 Register map
==============

The register map is given in the following table. Addresses are byte addresses, p is
the port (0 to 7), and address bits [1:0] are ignored. Reset values in the core domain
come from ``rst_n`` and those in the AXI domain from ``axi_rst_n``.

=======================  ==============  ======  ==========  ================================
Address                  Register        Access  Reset       Content
=======================  ==============  ======  ==========  ================================
0x0000 + 0x1000 p + 4 w  ROUTING p       RW      none        byte k is the routing entry of
                                                             DPID 4w + k, w = 0 to 1023
0x8000 + 0x400 p + 4 r   TRANSLATION p   RW      none        translation entry of row r,
                                                             r = {kind, ID} = 0 to 255
0xA000 + 0x40 p          CONTROL p       RW      0 (core)    [0] ENABLE, [1] EDGE
0xA008 + 0x40 p          FLITS_LO p      RO      0 (core)    counter bits [31:0]
0xA00C + 0x40 p          FLITS_HI p      RO      0 (core)    [15:0] snapshot
0xA010 + 0x40 p          ROUTED_LO p     RO      0 (core)    counter bits [31:0]
0xA014 + 0x40 p          ROUTED_HI p     RO      0 (core)    [15:0] snapshot
0xA018 + 0x40 p          MISSES_LO p     RO      0 (core)    counter bits [31:0]
0xA01C + 0x40 p          MISSES_HI p     RO      0 (core)    [15:0] snapshot
0xA020 + 0x40 p          OVERRUNS_LO p   RO      0 (core)    counter bits [31:0]
0xA024 + 0x40 p          OVERRUNS_HI p   RO      0 (core)    [15:0] snapshot
0xF000                   ID              RO      0x48524501  identification
0xF004                   STATUS          W1C     0 (AXI)     [0] TABLE_TIMEOUT
0xF008                   ACCESS_LIMIT    RW      0x0400      [15:0] limit in ``clk`` cycles
0xF00C                   IDLE_CYCLES     RW      0x0040      [15:0] idle count
all others               reserved                            read 0, writes ignored
=======================  ==============  ======  ==========  ================================

ACCESS_LIMIT and IDLE_CYCLES are reset by ``axi_rst_n``. Bits not named in the table read
0 and ignore writes. The fields are defined as follows.

* ROUTING and TRANSLATION words are table contents, not reset, and read back as written,
  including translation bits [31:25]. ``s_axi_wstrb[k]`` enables byte k, so one routing
  entry can be written without touching the other three of its word.
* CONTROL.ENABLE = 1 forwards the port's flits, and CONTROL.EDGE selects edge (1) or
  fabric (0) mode. Bits [1:0] are written when ``s_axi_wstrb[0]`` = 1, and a read returns
  {30'b0, EDGE, ENABLE}.
* STATUS.TABLE_TIMEOUT is set by a table access that times out and stays set until a
  write with ``s_axi_wstrb[0]`` = 1 and ``s_axi_wdata[0]`` = 1 clears it.
* ACCESS_LIMIT and IDLE_CYCLES are written byte by byte under ``s_axi_wstrb[1:0]`` and
  read back as written. An IDLE_CYCLES value below 16 acts as 16.
* Counters and ID ignore writes, which complete with OKAY.

The four counters of a port are 48 bits wide, wrap, and are cleared by a core reset.
FLITS counts forwarded flits and ROUTED, MISSES and OVERRUNS count header statuses
(section 10). Reading a ``*_LO`` register returns counter bits [31:0] and copies bits
[47:32] of the same value into the snapshot register, of which there is one in the
design. Reading any ``*_HI`` register returns {16'b0, snapshot}, so the pair LO then HI
gives one consistent 48-bit value. The snapshot is cleared by a core reset.

7 AXI4-Lite transfers
=====================

The slave takes one transfer at a time. A write is accepted when ``s_axi_awvalid`` and
``s_axi_wvalid`` are both high, by ``s_axi_awready`` and ``s_axi_wready`` high together
for one ``aclk`` cycle. A read is accepted when ``s_axi_arvalid`` is high, by
``s_axi_arready`` high for one cycle. The slave chooses its next transfer in the
``aclk`` cycle before it raises a ready: the write if its address and data are both
offered then, otherwise the read. The ready outputs can follow the valid inputs by
one or more cycles, and they stay low while a transfer is in progress or a response is
waiting, while the core domain is in reset, and while the table master is still busy
after an AXI reset. ``s_axi_bvalid`` and ``s_axi_rvalid`` are held, with their response
and data, until ``s_axi_bready`` or ``s_axi_rready``, and the next transfer is accepted
after that handshake.

The global registers (0xF000 to 0xF00C and the reserved addresses above 0xEFFF) are
served in the ``aclk`` domain. Every other address goes to the table master in the
``clk`` domain through a four-phase handshake, with request held until done and done
held until the request drops. The table master captures the address, data and strobes
in the ``clk`` domain when the access starts. The response codes are given in the
following table.

======  =======  =================================================================
Code    Name     Given for
======  =======  =================================================================
0b00    OKAY     every completed access, including reserved addresses and writes
                 to read-only registers
0b10    SLVERR   a table access that timed out (read data 0), and a transfer that
                 a core reset cut short or that waited for the core domain while
                 it was in reset (read data 0)
======  =======  =================================================================

8 Table access
==============

There is one table access at a time in the whole design, in the order in which the
AXI slave accepted the transfers. An access reaches one partition, which serves it as
described in the Kenton-HRE specification, section 7.2. A CONTROL access or a counter
read never waits. A table read needs one free cycle of lane 0's copy of the SRAM it
reads, whatever the other lane reads, and a table write needs one such cycle for reading
the row and one free cycle for writing it in every lane.
Lookups always come first, and on a port that looks nothing up, for example a disabled
or idle port, every cycle is free.

At the partition pins an access makes its first try in the cycle after ``tbl_req``
rises, a write's write phase begins two cycles after its read cycle, and ``tbl_ack``
comes 3 cycles after a read cycle and 2 cycles after a write cycle or a timeout. At the
top ``tbl_req`` reaches the partition 5 ``clk`` cycles after the ``aclk`` edge that
accepts the transfer.

The access counts the ``clk`` cycles in which it waits for a free cycle, over both
phases of a write. It times out in the first waiting cycle in which that count has
already reached ACCESS_LIMIT, as sampled when the access started. A timed-out access
leaves the tables unchanged, returns read data 0, answers SLVERR and sets
STATUS.TABLE_TIMEOUT. With ACCESS_LIMIT = 0 an access times out at its first waiting
cycle. A table write with ``s_axi_wstrb`` = 0 changes nothing but is otherwise a normal
access.

A table write against lookups of the same table is resolved as follows. The lookups go
first and the write waits. All lane copies of the row are written in one cycle in which
no lane reads that SRAM, so the copies never differ while a header is looked up. A
header looked up before the write cycle sees the old entry and one looked up after it
sees the new entry. Every header of a flit whose start beat reaches the ``rxN`` pins
after the write's B response sees the new entry. Headers of a flit already in flight can
see either entry, each header on its own.

A write and a read of one entry are ordered by AXI acceptance, since only one access
runs at a time. A read accepted after a write returns the written value, and when both
are offered in the cycle before a ready rises the write is taken first.

9 CONTROL and flit boundaries
=============================

CONTROL.ENABLE and CONTROL.EDGE are sampled when a start beat is captured in P1, and all
four beats of that flit use the sampled values. A CONTROL write is applied in the
partition at once, without waiting for a free cycle. A flit whose start beat reaches
the ``rxN`` pins after the write's B response uses the new value, and an earlier flit
still in flight uses either value, one value for all its beats. The outcome in the
partition is given in the following table by the cycle in which the write is applied,
counted against the cycles in which the flit's beats are captured in P1.

============================================  ===========================================
Write applied                                 Outcome
============================================  ===========================================
before beat 0 is captured                     the flit uses the new value
in the cycle beat 0 is captured               the flit uses the old or the new value
with beat 1, 2 or 3, or in a gap before them  the flit uses the old value for all four
                                              beats, and the next flit the new value
============================================  ===========================================

A port disabled during a flit therefore forwards that flit whole and discards the next,
and a port enabled during a flit that started while it was disabled discards that flit
whole and forwards from the next start beat. A mode change never splits a flit. After
a core reset every port is disabled.

10 Counters, events and idle detection
======================================

Each partition reports the status of every slot position of its output beat on
``evt_status[2p+1:2p]``, in the cycle in which the beat is on its ``core_*`` pins. The
codes are 0 for no header, 1 routed, 2 miss and 3 overrun, and all bits are 0 while
``core_valid`` = 0. The counters are updated from the partition pins, before the
feedthrough, through one register beside the partition, so an event on the pins in cycle
t is in the counter from cycle t + 3. They count as follows.

* FLITS adds 1 in each cycle with ``core_valid`` = 1 and ``core_start`` = 1.
* ROUTED, MISSES and OVERRUNS add the number of positions with their code, 0 to 4 in a
  cycle.

A counter read accepted after the last beat of a flit has left the ``coreN`` pins
includes that flit and all its headers. A read during traffic returns the count of one
cycle within the access, and which events of the access's own cycles it includes is
free. Discarded flits are not counted.

The idle detector ``hre_idle`` of port N counts consecutive ``clk`` cycles with
``rxN_valid`` = 0. For a north-row port (N even) it watches the die pin. For a south-row
port it watches the same valid one cycle later, at the north partition's feedthrough
output, which lies beside its own partition's pins rather than a partition height away. With L = max(IDLE_CYCLES, 16), ``pipe_clk_en`` is 0
from the cycle after the L-th such cycle. A cycle with ``rxN_valid`` = 1 sets
``pipe_clk_en`` to 1 from the next cycle and restarts the count, and a new IDLE_CYCLES
value applies from the port's next beat. ``pipe_clk_en`` is 1 during a core reset. It
saves power only and never changes what the ports carry.

11 Resets
=========

Either reset can be asserted alone, in the middle of traffic, and a reset pin must stay
low for at least two cycles of its domain's clock. What each reset does is given in the
following table.

==============  ===================================  ===================================
Item            Core reset alone (``rst_n``)         AXI reset alone (``axi_rst_n``)
==============  ===================================  ===================================
data ports      ``coreN_valid`` is 0 from at most 7  Traffic carries on unchanged.
                ``clk`` cycles after ``rst_n``
                falls, and receive beats are
                ignored.
AXI outputs     Ready outputs are 0 from at most 4   Every ready and valid output is 0
                ``clk`` cycles after ``rst_n``       from the fall of ``axi_rst_n``, and
                falls, at least one cycle before     a waiting response is lost. A valid
                the core domain enters reset, until  still high at one of the first two
                it is out of reset. A table,         ``aclk`` edges after the fall can
                CONTROL or counter transfer already  start an access whose response is
                                                     dropped.
                accepted is answered with SLVERR,
                and a global-register transfer is
                served normally.
registers       CONTROL, counters, snapshot and      STATUS, ACCESS_LIMIT and
                payload counts are cleared. The      IDLE_CYCLES take their reset
                counters then count only flits and   values. CONTROL and counters carry
                headers forwarded after the          on.
                release. The global registers keep
                their values.
open access     It is aborted, and nothing is        It finishes in the core domain with
                written unless its write cycle has   the address, data and strobes
                already happened.                    captured at its start, and its
                                                     response is dropped without setting
                                                     STATUS.TABLE_TIMEOUT.
after release   Every port is disabled and discards  The ready outputs stay 0 until the
                beats until it is enabled and a      table master is idle.
                start beat arrives.
first access    A transfer offered in the first      A transfer offered in the first
                cycle after release waits with       cycle after release waits until the
                ready low until the core domain is   old access is finished, is then
                out of reset, and is then accepted   accepted and served normally, and
                and served normally.                 never takes the old response.
==============  ===================================  ===================================

A flit cut by a core reset is lost in part, since the beats already on the ``coreN``
pins stay sent and no further beat of it leaves. Table contents survive both resets,
and with both resets asserted both columns apply.

12 Summary of meeting requests
==============================

Every place where requests can meet on one address or resource is listed in the
following table with its outcome.

=======================================  ====================================================
Requests                                 Outcome
=======================================  ====================================================
AXI write and read offered together      write first if both are offered in the
                                         cycle before a ready rises (section 7)
two table, CONTROL or counter accesses   one at a time, in AXI acceptance order
table access and lookups on one SRAM     lookups first, the access waits up to the limit
table write and read of one entry        AXI acceptance order, write first when offered
                                         together (section 8)
lookups and an access on another SRAM    no conflict, free cycles are counted per SRAM
CONTROL write and a flit                 sampled at the start beat (section 9)
counter read and counter update          value of one cycle within the access, order free
LO reads of two counters, then a HI      the HI read returns the later LO read's snapshot
STATUS clear and a timeout               cannot meet, one transfer at a time
responses of several partitions          cannot meet, one access at a time on the OR bus
AXI transfer and core reset              ready low, an accepted table, CONTROL or
                                         counter transfer answered with SLVERR and a
                                         global-register transfer served normally
table access and AXI reset               access finishes, response dropped (section 11)
=======================================  ====================================================

13 Integration notes
====================

The facts that the chip needs (pin placement and bit order, port budgets, clocks and their
skew, resets, scan, power and placement) are given in the Kenton-HRE integration notes.

14 Verification data formats
============================

The testbench top ``kenton_hre_tb`` lives in tb/ and runs under Verilator with
``--binary --timing``. One run is selected by the plusarg ``+test=NAME`` from workload,
table, core_reset, axi_reset, mode_switch, drain, overrun, payload, aclk_phase, gaps and
registers. Each run takes under 5 s, has a watchdog, and ends with the line
``BENCH PASS`` or ``BENCH FAIL`` followed by the reason. The bench reads files and never
writes them, never reaches inside the design and overrides no parameter.

The vector files in tb/vectors/ are generated by model/gen_vectors.py from the
reference model and committed with it. Fields are separated by spaces, lines that start
with ``#`` are comments, and ports and gaps are decimal. Lines are grouped by port in
ascending order and in flit order within a port. The line formats are given in the
following table.

==========  ======================  ===========================================================
File        Line                    Fields
==========  ======================  ===========================================================
NAME.cfg    ``mode P EDGE``         EDGE 1 edge, 0 fabric
NAME.cfg    ``trans P ROW VALUE``   ROW 2 hex digits {kind, ID}, VALUE 8 hex digits
NAME.cfg    ``route P DPID VALUE``  DPID 3 hex digits, VALUE 2 hex digits
NAME.rx     ``P G0 G1 G2 G3 HEX``   idle cycles before each beat on that port, then 512 hex
                                    digits of flit bytes 0 to 255, byte 0 first
NAME.exp    ``P HEX ROUTE``         512 hex digits of the output flit, then 48 hex digits
                                    holding 16 route fields of 3 digits, beat 0 position 0
                                    first and beat 3 position 3 last
==========  ======================  ===========================================================

The bench writes every table entry of the .cfg file through AXI4-Lite, a route entry as
byte DPID mod 4 of its word, and then writes CONTROL = {EDGE, 1} for every port with a
``mode`` line. It drives each port's flits with their gaps and compares every output flit
in order, all 256 bytes and all 16 route fields. An expected file opens with the line
``# HEADER_LANES = N`` for the lane count it was made for. A set may hold NAME_edge.exp
and NAME_fabric.exp in place of NAME.exp, the expected output with every port in that
mode whatever the .cfg file says.

The workload run prints three figures, on lines of the form ``FIGURE NAME VALUE``, as
given in the following table.

======================  ===============================================================
Figure                  Definition
======================  ===============================================================
line_rate_pct           100 times the output beats that match the expected file, over
                        the beats sent, with every port offered flits back to back
latency_cycles          largest latency of any beat on any port, in ``clk`` cycles
latency_spread_cycles   largest minus smallest latency over all beats of all ports
======================  ===============================================================
