==========================================================
R36 Clean make signoff with the derate check in the target
==========================================================

1 Run
=====

A clean clone of ``ece27ff`` with ``build`` an empty folder, ``make signoff
NUM_CORES=14`` from 15:59, not moved on and not continued by hand. The commit differs
from R35's ``2d404a9`` in the flat timing order of ``c22d24a``, the emptied pending
list of ``70b8edf``, the flat interface report of ``d1ca4c2`` (outside the target) and
``make views-derates`` with its case, which the target now runs after the views. No
input of either level's layout changed.

=======================================  ==============  ===================================
Stage                                    Time            Result
=======================================  ==============  ===================================
partition, synthesis to hold ECO         15:59 to 16:52  the same netlist as R35's
partition sign-off (beside the top)      16:56 to 17:04  ``SIGNOFF PASS``, 28 checks
top, synthesis to ECO                    16:56 to 17:52  4 trim swaps, hold met, no wire
                                                         changed
top sign-off                             17:52 to 18:19  ``SIGNOFF PASS``, 29 checks,
                                                         recorded
hand-off views (beside the sign-off)     17:52 to 18:10  ``VIEWS PASS``
final checks, views case, derates        18:19 to 18:40  every check passes
=======================================  ==============  ===================================

The target ended at 18:40 with exit status 0.

2 Results
=========

Every figure that the recorded sign-off wrote to ``runs/signoff.csv`` equals R35's,
so the file is unchanged, and the top's final netlist is identical to R35's byte for
byte. Both levels passed at the first sign-off, which R35's top had not, only because
of its stale pending row.

::

    SIGNOFF PASS hre_port: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS kenton_hre: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    FLAT PASS func slow: setup WNS 5.3 ps TNS 0.0 ps, setup across partitions 5.3 ps, hold WNS 22.5 ps TNS 0.0 ps, hold across partitions 70.3 ps
    FLAT PASS func fast: setup WNS 247.5 ps TNS 0.0 ps, setup across partitions 247.5 ps, hold WNS 7.7 ps TNS 0.0 ps, hold across partitions 30.9 ps
    SKEW PASS func slow: worst 21.8 ps over 8 buses, bar 30 ps
    POWER PASS idle 5.07% of full load, limit 15%
    VIEWS DERATES SAME: the slow view without derates equals .../kenton_hre_abstract/results/asap7/kenton_hre/base/kenton_hre_slow.lib
    VIEWS DERATES DIFFER: 78486 lines differ from .../kenton_hre_abstract/results/asap7/kenton_hre/base/kenton_hre_fast.lib

The flat runs at the typical corner and in shift mode, and the skew at every corner,
gave R35's figures at ``70b8edf`` again. The four-state check, the SLVT, utilization,
channel and latency checks, the channel wires, the scan shift through all 35 chains
and the views read-back passed. The last line above is the derate check's case, which
must fail.

3 Not checked
=============

The layout pictures were not drawn again, since the databases repeat R35's; the
README's picture is R35's. The GDS files differ from R35's in their bytes and were not
compared shape by shape. ``signoff run --release`` was not run on R36's folders.
