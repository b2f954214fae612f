=============================
R14 Partition hold ECO
=============================

1 Run
=====

``make port-eco`` (4 threads) on the routed partition of R07. The stage reads the routed
database with the parasitics of a sign-off run on it, lists every hold endpoint under
4 ps at the fast corner, puts one ``HB1xp67_ASAP7_75t_R`` beside each, legalizes with
every other cell locked, and routes the split nets. The other 35,650 routed nets are
held as fixed special wiring while the router runs, so that its first pass visits only
the changed nets. A first trial without that stood at 20% of its first pass after six
minutes and was stopped. The stage then refills and writes variant ``lanes2_eco``,
whose final report, GDS and views follow.

2 Result
========

The stage took 11 minutes 47 seconds, of which 4 minutes 43 seconds were detailed
routing (31 violations after the first pass, 0 after the fifth). Every other net's
wiring and every other cell's place are unchanged. The eight endpoints are given in the
following table, with sign-off's slack before and after, in ps.

=====================================  ============  ===========  ============  ===========
Endpoint                               Hold before   Hold after   Setup before  Setup after
=====================================  ============  ===========  ============  ===========
``u_feedthrough.feed_valid/D``         -4.8          +8.2         +347          +317
``feed_route_valid[3]/SI``             +0.2          +21.4        +817          +772
``receive_data[280]/D``                +2.7          +18.5        +324          +288
``receive_data[169]/D``                +3.2          +16.7        +323          +291
``receive_data[422]/D``                +3.6          +16.3        +325          +294
``receive_data[411]/D``                +3.7          +16.2        +319          +288
``access_half/D``                      +4.8          +16.9        +260          +229
``feed_data[218]/D``                   +5.0          +18.2        +365          +335
=====================================  ============  ===========  ============  ===========

A sign-off run of the layout and timing checks on the ECO database read:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   hold/func/FF 0.005521 ns (at least 0), rx_data[54] to u_parser.receive_data[54]$_DFFE_PP_/D
   setup/func/SS 0.007835 ns (at least 0), stage_pending[7]$_SDFF_PP0_/QN to gen_lane[1].u_lookup.u_route1.u_mem/ce_in
   PASS  drc          3 of 3
   PASS  routing      6 of 6

3 Not checked here
==================

The deck's windows covered 4 of the 8 delay cells. The stage times the flow's
constraints with the scan enable free, which reads 1 to 2 ps below sign-off's modes.
The swap to a longer delay cell where one falls short did not occur here and is
untested.
