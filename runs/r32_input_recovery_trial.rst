=====================================================================
R32 Input delay-cell recovery: a trial on R31's routed databases
=====================================================================

1 Run
=====

A trial of the partition ECO's input delay-cell recovery (``flow/scripts/input_recover.tcl``)
and of the hold margin raised from 6 to 8 ps, in a clone of ``4fec8ef`` with a build
folder of its own, started from copies of R31's routed partition (before its ECO) and
R31's routed top (before its ECO). It is not a ``make signoff`` run. All steps at 10
threads (top ECO 8):

=======================================  ==============  ===================================
Step                                     Time            Result
=======================================  ==============  ===================================
``make -o port-final port-views``        16:48 to 17:56  trim, 3 input swaps, 169 delay
                                                         cells, every signal net rerouted,
                                                         views
partition sign-off, no ``--record``      17:57 to 18:10  ``SIGNOFF PASS``, 29 checks
``make top-eco-only``                    17:57 to 18:10  R31's moves, no routing change
top sign-off, no ``--record``            18:11 to 19:05  ``SIGNOFF FAIL`` on ``macros``
                                                         alone (staging), 29 checks pass
``make flat`` (six runs)                 18:11 to 18:31  ``FLAT PASS`` and ``SKEW PASS`` in
                                                         all six
``make flat-interfaces port-interfaces`` 18:32 to 18:45  see section 4
``make scan-shift-top``                  18:32 to 18:39  ``SCAN PASS``, 35 chains
=======================================  ==============  ===================================

The top's ECO made the same three trim swaps and one setup swap as R31's and wrote a
netlist and DEF identical to R31's (same checksums), so flat timing read R31's top
sign-off folder (``FLAT_TOP_RUN``) with the trial's partition sign-off folder, while
the top's own sign-off ran. The later commit ``9ebe803`` adds a full timing update
ahead of the ECO's slack report after the swaps. In this trial that report read
-1054.17 ps of setup: a stale incremental figure with no violating path, since a
probe of the same swaps on R31's final partition read -1059.05 ps before a full
update and +31.68 ps after it. The endpoint search and the pin slacks that the stage
acts on were not affected.

2 Cause
=======

R31's flat setup miss, -20.3 ps at the slow corner, ran from the die pins ``rx0_valid``
to ``rx7_valid`` into ``u_parser.receive_start``, ``flit_edge``, ``flit_enable`` and
``u_feedthrough.feed_valid`` of the north partitions. Read on R31's final partition
with its sign-off parasitics (probe outside the flow), the same paths had setup and
hold to spare alone, and far more hold than setup in flat timing:

=========================================  ==============  ============  ===========
Path (partition alone)                     setup, slow     hold, fast    flat setup
=========================================  ==============  ============  ===========
``rx_valid`` to ``receive_start``          +100.3 ps       +98.0 ps      -20.3 ps
``rx_valid`` to ``flit_edge``              +104.7 ps       +74.2 ps      -15.9 ps
``rx_valid`` to ``receive_valid``          +206.2 ps       +56.2 ps      passes
``ft_in[512]`` to ``feed_valid``           +53.1 ps        +113.5 ps     -9.5 ps
=========================================  ==============  ============  ===========

The ``rx_valid`` paths pass a ``HB4xp67_ASAP7_75t_R`` at the input (``hold7558``,
105 ps at the slow corner), which the flow's hold repair put ahead of the split, and
``ft_in[512]`` passes the three delay cells of the gate-enable step (331 ps). Flat
timing loses about 120 ps of setup on these inputs against the partition alone: the
top's path from the die pin (94 ps, a hold buffer among it) against the 50 ps that
the budgets leave it, and the whole die's clock tree on both the reference register
and the capturing one with 5% derate and no common-path credit.

3 Fix
=====

After the clock trim, the ECO takes each delay cell on a data-input path under 150 ps
of setup at the slow corner, worst path first, and gives it the delay cell of any size
and Vt that brings the path to the reserve with the most hold left, while every path
through the cell keeps the hold margin plus 20 ps at both corners and its loads stay
within the slew limit. From ``6_0_hold_eco.log``:

.. code-block:: text

   input_recover: 5 data-input endpoints under 150 ps of setup at the slow corner
   input_recover: gate_enable_delay_25104 HB3xp67_ASAP7_75t_R to HB1xp67_ASAP7_75t_SL, setup 56.0 to 129.0, hold 108.5 to 81.3 ps through it
   input_recover: hold7558 HB4xp67_ASAP7_75t_R to HB3xp67_ASAP7_75t_L, setup 104.7 to 154.7, hold 50.4 to 33.4 ps through it
   input_recover: gate_enable_delay_15103 HB4xp67_ASAP7_75t_R to HB4xp67_ASAP7_75t_L, setup 129.0 to 158.5, hold 81.3 to 75.3 ps through it
   input_recover: 3 swaps; 0 data-input endpoints still under 150 ps

The clock trim made R31's four moves again, to the 0.1 ps. With the margin at 8 ps the
hold repair took 169 endpoints (R31: 102 under 6 ps); one slew buffer; 34,152 signal
nets routed anew, 0 violations after 53 minutes of detailed routing. The ECO's own
extraction read hold +6.11 ps and setup +31.03 ps after routing (R31: +2.72, +31.68).

4 Results
=========

Partition sign-off (no ``--record``): ``SIGNOFF PASS``, 29 checks passed, ``record``
among them (every figure within its tolerance of runs/signoff.csv).

=============================  ======================  ======================
Check                          R32                     R31
=============================  ======================  ======================
setup, slow corner             +30.5 ps                +30.4 ps
hold, slow, typical, fast      +8.4, +10.8, +6.1 ps    +7.1, +13.1, +4.9 ps
port skew, clock slew          32.7 ps, 27.3 ps        32.1 ps, 27.6 ps
static IR drop                 0.37%                   0.37%
cell area, power               5,334.8 um2, 20.7 mW    5,330.9 um2, 20.7 mW
mutants                        96.7% and 85%           96.7% and 85%
=============================  ======================  ======================

The fast corner's hold, +6.1 ps at ``u_crc.crc_state[57]``, is back above the +5.5 ps
that the closure plan keeps.

Flat timing of all nine netlists (``make flat``):

==============  ================  ===========  ===================================
Mode, corner    setup WNS         hold WNS     partition-to-partition skew
==============  ================  ===========  ===================================
func, slow      +6.5 ps (-20.3)   +11.9 ps     pass, worst +27.9 ps (+28.4)
func, typical   +188.2 ps         +14.6 ps     pass, worst -20.9 ps
func, fast      +248.5 ps         +6.1 ps      pass, worst -22.9 ps
shift, slow     +43.7 ps          +11.9 ps     pass, worst +11.4 ps
shift, typical  +286.0 ps         +18.9 ps     pass, worst -5.6 ps
shift, fast     +424.0 ps         +11.4 ps     pass, worst -10.8 ps
==============  ================  ===========  ===================================

Every flat run passes. The worst setup path at the slow corner is now the core reset's
release into ``u_port1/rst_q`` (+6.5 ps), then ``rx4_start`` into
``u_port4/u_parser.receive_start`` (+9.8 ps). ``rx_start`` was not under the reserve
alone (+161.9 ps) but loses 152 ps flat, more than ``rx_valid``, because its top-level
segment is 244 to 250 ps against 171 to 186 ps for the valids; the reserve was set from
``rx_valid`` and leaves ``rx_start`` 9.8 ps.

Interface groups, mode func, setup at the slow corner and hold at the fast one (ps):

================  ==================  ==================
Group             Partition alone     Flat timing
================  ==================  ==================
receive           +161.4 / +15.7      +9.8 / +26.5
feedthrough in    +166.2 / +16.1      +39.3 / +35.4
control in        +43.8 / +15.7       +6.5 / +35.4
scan in           +247.7 / +17.9      +18.9 / +45.0
core out          +83.1 / +42.3       +109.7 / +40.2
feedthrough out   +74.6 / +50.5       +92.5 / +44.1
control out       +82.7 / +63.7       +552.0 / +52.6
scan out          +146.4 / +48.7      +182.6 / +91.9
================  ==================  ==================

The receive group's flat hold fell from +43.9 to +26.5 ps, on ``rx2_valid`` into
``receive_valid``, the price of the faster ``hold7558``. ``make port-interfaces`` also
reads the feedthrough group's hold at the slow corner, +2.1 ps (R31: +0.4 ps) against
+8.4 ps in the partition's sign-off on ``ft_in[368]``; the two set up their inputs
differently, and the difference was not traced.

The top's sign-off (no ``--record``) ends ``SIGNOFF FAIL`` on one check, ``macros``,
with 29 passed:

.. code-block:: text

   FAIL  macros       6 of 7 items passed, 138 s
           fail lef/hre_port: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, ...

The partition's new abstract reaches 0.048 um further east on every obstructed layer
(x to 132.803 um against 132.755 um in R31's abstract, with which the trial's top was
laid out). That follows from staging the trial on R31's routed top; a run that lays
the top out on the new partition's abstract reads that abstract on both sides. The
other figures equal R31's: setup +17.0 ps, hold +11.9, +23.9 and +11.7 ps (slow,
typical, fast), port skew 25.5 ps, clock slew 43.9 ps, IR drop 1.48%, 174.4 mW, DRC 0
markers, mutants 96.7% and 95%.

The picture of the partition after its ECO is ``runs/images/hre_port_6_final_r32.png``;
the top's layout is R31's.

5 Outcome
=========

The recovery and the 8 ps hold margin stay in the flow. The trial closes flat setup at
every corner, the partition signs off, and the top's sign-off passes every check but
the abstract comparison that staging breaks. It is staged on R31's routed databases;
a clean ``make signoff`` at a commit with this ECO has not been run, and only that run
can show both levels and flat timing passing together. Margins
that remain thin: flat setup +6.5 ps (reset release) and +9.8 ps (``rx_start``), flat
skew 2.1 ps under its bar at the slow corner, partition hold +6.1 ps at the fast corner.
