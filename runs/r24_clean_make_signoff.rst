=====================================================================
R24 Clean make signoff with partition views on extracted parasitics
=====================================================================

1 Run
=====

``make signoff NUM_CORES=8`` from a clean clone of commit ``a1e7fb4``, with ``build``
an empty folder, started at 05:27 and stopped at 07:54 by the top's ECO. The commit
changes three things against R23 (``1227d93``):

* The partition's timing views read the extracted parasitics of a sign-off run on the
  partition's final database, the corner's own SPEF in each session. Up to R23 the
  flow's abstract step found no SPEF and estimated the wires from placement; on R23's
  partition that put the input constraints 27 to 70 ps off for setup and 69 to 27 ps
  off for hold. The views are characterised at an input transition of 60 ps for setup
  and none for hold, with 15 ps at the clock pin, and the control inputs carry 60 ps as
  ``max_transition`` (R23's core reset reached ``u_port2/rst_n`` at 197 ps).
* The top's hold margin went from 10 to 20 ps.
* Flat timing runs at the typical corner too, and the partition's sign-off runs beside
  the top's layout.

Stages of ``make signoff``, by the time stamps of their logs:

=====================================  ==============  ======================================
Stage                                  Time            Result
=====================================  ==============  ======================================
partition, synthesis to routed GDS     05:27 to 06:14  0 routing violations
partition hold ECO and views           06:14 to 06:22  SPEF read in each corner's session
partition sign-off (beside the top)    06:22 to 06:30  ``SIGNOFF PASS``, 28 checks, recorded
top, synthesis to routed GDS           06:22 to 07:39  0 routing violations
top ECO                                07:39 to 07:54  stopped: GRT-0116 (section 3)
=====================================  ==============  ======================================

The top's sign-off, the final checks and the views did not run in it. They were run
afterwards from the same clone on the routed top before its ECO (variant ``base``): the
top's whole sign-off run with ``-D variant=base --record``, flat timing of all six mode
and corner runs with the interface reports (the flat timing script of ``9013328``,
which adds the typical corner's files and the reports and is otherwise that of
``a1e7fb4``), ``make targets``, ``make channel-wires``, ``make scan-shift-top``,
``make fourstate`` and ``make power``, each pointed at the base top. ``make views`` was
not run.

2 Result
========

.. code-block:: text

   SIGNOFF PASS hre_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels,
   faults, record

   FAIL  slack        26 of 30 items passed
         fail hold/func/TT: -0.012226 ns (at least 0), rx2_valid to
              g_port[2].u_idle.remaining[6]$_DFFE_PP_/D; 1 of 15265 endpoints miss
         fail hold/func/FF: -0.029386 ns (at least 0), rx2_valid to
              g_port[2].u_idle.remaining[6]$_DFFE_PP_/D; 11 of 15265 endpoints miss,
              by 0.1069 ns in all
         (the same in mode shift)
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL kenton_hre (not signed off): 28 passed; failed: slack; not applicable:
   frozen, antenna, rebuilt, faults, record

=====================  ===========================================================
Check                  Figures
=====================  ===========================================================
partition              setup +7.8 ps, hold +5.5 ps (as R21)
top setup              +7.7 ps slow, +160.2 ps typical, +211.9 ps fast
top hold               +7.8 ps slow, -12.2 ps typical, -29.4 ps fast: ``rx2_valid``
                       into ``g_port[2].u_idle.remaining[6]`` (-29.4 ps), and
                       ``rx7_valid``, ``rx5_valid``, ``rx3_valid``, ``rx1_valid`` into
                       the north partitions (-20.3, -19.5, -10.6, -6.7 ps)
top, other checks      every other check passes: electrical (0 pins over), port
                       skew 35.0 ps, clock slew 54.1 ps, IR 1.48% with 174.3 mW,
                       DRC 0 markers, LVS, crossings, constrained, bench, coverage
                       99.8% and 98.7%, mutants 96.7% and 95%
flat, mode func        setup +7.7 ps slow (+17.7 ps across partitions; R23: -20.0
                       ps on the core reset); hold -7.5 ps slow, -15.7 ps typical,
                       -23.0 ps fast (R23: -15.4 ps fast)
flat, mode shift       passes at all three corners (hold +24.7, +10.4, +0.2 ps)
skew, mode func        37.7 to 54.5 ps slow, 30.5 to 48.0 ps typical, 31.5 to
                       42.8 ps fast (bar 30 ps); mode shift 26.8, 22.7, 20.1 ps
SLVT share             16.0% partition, 6.0% top, 14.9% design (limit 32%)
utilization            47.01% at the floorplan, 51.84% routed
channels, latency      pass; 10 cycles on every port, spread 0
channel wires          0 nets in each of the six column channels
scan shift             all 35 chains, 0 errors
four-state             pass
power ratio            4.99% (15.6 of 311.9 mW, typical corner, workload phases)
=====================  ===========================================================

Flat timing with the interface reports, mode func, worst slack of each partition
interface group over the eight instances:

================  ===========  ==========
Group             Setup, slow  Hold, fast
================  ===========  ==========
receive           +24.3 ps     -3.8 ps
feedthrough in    +17.7 ps     -23.0 ps
control in        +34.0 ps     +42.5 ps
scan in           +58.3 ps     +26.9 ps
core out          +77.8 ps     +5.6 ps
feedthrough out   +53.3 ps     +22.0 ps
control out       +570.2 ps    +36.8 ps
scan out          +211.0 ps    +120.3 ps
================  ===========  ==========

The control inputs, at -20.0 ps in R23 on the core reset, pass at +34.0 ps: the top
now holds ``rst_n`` at each partition under 60 ps of transition, and the delay cell
behind the pin is as fast as the views assume. The picture is
``images/kenton_hre_6_final_r24.png``.

3 Open
======

The run did not finish, and the design is not signed off.

* The top's ECO found hold missed on sign-off's parasitics (fast -32.4 ps, 76
  endpoints; typical -13.4 ps), mended it only to -31.8 ps (36 cells, 1 resized), and
  its incremental global routing stopped with GRT-0116 (congestion). Two tests of the
  ECO's stages up to that global routing, on R24's top, after the run: with the top's
  global-routing range (M2 to M8, M8 without capacity) in place of the flow's M2 to M7
  it stopped the same way; with 30 congestion iterations as well, it stopped again, and
  its report showed 31 nets rerouted and one overflow of 1 on M2. The ECO now lets its
  global routing end with such an overflow and leaves it to the detailed router, whose
  stage fails on any violation that remains; this has not run through detailed routing.
* Hold at the top, typical and fast corners: every miss is a receive valid from a die
  pin. ``rx2_valid`` reaches ``g_port[2].u_idle.remaining[6]`` through a NOR gate
  whose output the core reset's path into ``pipe_clk_en`` shares (setup +40.8 ps at
  the slow corner), and the idle detector's regional clock branch arrives 69 ps after
  the register that references the input budget (514.1 against 444.9 ps at the fast
  corner). ``rxN_valid`` into ``ft_in[512]`` of the north partition feeds the
  feedthrough's valid register, late on the partition's free-running branch. Setup
  through the same pins has room at the slow corner on sign-off's parasitics
  (``u_port6/ft_in[512]`` +47.1 ps, ``u_port0/ft_in[512]`` +33.3 ps, ``rx2_valid`` into
  ``remaining[6]`` +151.3 ps), so this is no setup and hold conflict: the flow's hold
  repair keeps the 40 ps setup margin, and in the flow and in the ECO the repair stayed
  on the idle detector's endpoint until it gave up (RSZ-0064, WNS unchanged over 1,900
  iterations). The fix in view is a delay cell on each input's own load pin
  (``insert_buffer -load_pins``) for the endpoints that the repair leaves, in the ECO,
  once its routing completes.
* Partition-to-partition skew, 30.5 to 54.5 ps in mode func against the 30 ps bar: the
  partition's core-side output registers against its feedthrough input registers.
* R23's top passed hold at sign-off on the old views; on the corrected views the top
  reads the same receive-valid hold misses that flat timing read in R23.
