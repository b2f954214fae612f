==================
Kenton-HRE run log
==================

Every run that decided something is listed in the following table, failed ones too.
Slacks are at the slow corner for setup and the fast corner for hold, with 5% derates
and 30 ps (setup) or 8 ps (hold) of uncertainty. A dash marks a figure that the stage
does not give. Each run has a record of its own in this folder.

=====  ============================  =============  =========  ===========  =========  ========  =====  ================
Run    Level and variant             Stage          WNS (ps)   TNS (ps)     Hold       Overflow  DRC    Area (um2)
=====  ============================  =============  =========  ===========  =========  ========  =====  ================
R01    hre_port, two and one lanes   synthesis      --         --           --         --        --     4,094 / 4,755
R02    hre_port, two lanes           placement      +31.2      0            -3.1 (1)   --        --     4,725 cells
R03    hre_port, two lanes           clock tree     -471.9     -324,723     failed     --        --     --
R04    kenton_hre, eight partitions  placement      -90.3      -159.0       -0.0 (1)   --        --     167,611 die
R05    hre_port, two lanes           clock tree     +1.1       0            +7.7       --        --     --
R06    kenton_hre, three trials      clock tree     -286.5     -14,126      -121.3     --        --     --
R07    hre_port, registered rdata    routing        +7.8       0            -0.1 (2)   0         0      17,748 die
R08    hre_port, registered rdata    sign-off       see (3)    --           -4.8       --        0      17,748 die
R09    kenton_hre, eight partitions  routing        -88.3      -36,895      -11.6      0         0      168,140 die
R10    kenton_hre, eight partitions  sign-off       -440       -24,520      -178       --        --     168,140 die
R11    both levels, flat             flat timing    -496.0     -45,722      -185.2     --        --     --
R12    kenton_hre, designed tree     routing        -110.7     -18,006      -22.7 (2)  0         0      168,140 die
R12    kenton_hre, designed tree     sign-off       -425.4     -19,520      -162.3     --        0      168,140 die
R13    kenton_hre, channel trial     global route   -208.3     --           +1.9 (4)   554       --     168,140 die
R14    hre_port, hold ECO            sign-off       +7.8       0            +5.5       --        0      17,748 die
R15    both levels, flat             flat timing    -416.8     -39,113      -140.0     --        --     --
R16    kenton_hre, idle regions      global route   -351.6     -19,692      +2.1 (4)   0         --     168,140 die
R17    kenton_hre, table stations    routing        -40.8      -661         -115 (2)   0         0      168,140 die
R17    kenton_hre, table stations    sign-off       -127.9     -5,538       -49.0      --        0      168,140 die
R17    both levels, flat             flat timing    -155.0     -5,604       -60.5      --        --     --
R18    hre_port, clean make signoff  sign-off       +7.8       0            +5.5       0         0      17,748 die
R18    kenton_hre, grid halo         routing        -40.8      -661         -115 (2)   0         0      168,140 die
R18    kenton_hre, grid halo         sign-off       -130.5     -5,699       -54.8      --        0      168,140 die
R18    both levels, flat             flat timing    -154.6     -5,758       -63.7      --        --     --
R19    kenton_hre, regional tree     routing        -124.9     -2,187       -102 (2)   0         0      168,140 die
R19    kenton_hre, regional tree     sign-off RC    -140.0     --           -57.4 (5)  --        --     168,140 die
R20    kenton_hre, climb rule        routing        -115.8     -1,231       -102 (2)   0         0      168,140 die
R20    kenton_hre, climb rule        sign-off       -130.9     -2,163       -36.0      --        2      168,140 die
R21    kenton_hre, row stages        global route   -9.8 (6)   --           --         0         --     168,140 die
R21    kenton_hre, row stages        sign-off       -43.7      -481         +6.4       --        0      168,140 die
R21    hre_port, again with record   sign-off       +7.8       0            +5.5       --        0      17,748 die
R21    both levels, flat             flat timing    -64.5      -603         +18.5 (7)  --        --     --
R22    kenton_hre, repair margins    sign-off       -5.3       -5           +7.3       --        0      168,140 die
R23    kenton_hre, R22 after ECO     sign-off       +10.9      0            +7.3       --        0      168,140 die
R23    both levels, flat             flat timing    -20.0      -26          -15.4      --        --     --
R24    hre_port, clean make signoff  sign-off       +7.8       0            +5.5       --        0      17,748 die
R24    kenton_hre, extracted views   top ECO        +20.2 (8)  --           -31.8 (8)  --        --     168,140 die
R24    kenton_hre, before the ECO    sign-off       +7.7       0            -29.4      --        0      168,140 die
R24    both levels, flat             flat timing    +7.7       0            -23.0      --        --     --
R25    kenton_hre, R24 delay cells   sign-off (9)   +3.9       --           -9.0       --        --     168,140 die
R26    hre_port, clean make signoff  sign-off       +7.8       0            +5.5       --        0      17,748 die
R26    kenton_hre, after its ECO     sign-off       +3.9       0            -9.0       --        0      168,140 die
R26    both levels, flat             flat timing    +2.0       0            -12.0      --        --     --
R27    hre_port, gate-enable cells   sign-off       +31.2      0            +4.7       --        0      17,748 die
R27    kenton_hre, Vt swaps only     sign-off (10)  +24.8      0            +12.8      --        0      168,140 die
R27    both levels, flat             flat timing    +15.7      0            +5.8       --        --     --
R28    hre_port, ECO slew buffer     sign-off (11)  +31.1      0            +6.1       --        0      17,748 die
R28    kenton_hre, Vt swaps only     sign-off (11)  +22.3      0            +15.4 (5)  --        0      168,140 die
R28    both levels, flat             flat timing    +11.3      0            +7.1       --        --     --
R29    hre_port, ECO routes anew     sign-off (12)  +30.8      0            +5.8       --        0      17,748 die
R29    kenton_hre, after its ECO     sign-off       +18.7      0            +18.2      --        0      168,142 die
R29    both levels, flat             flat timing    +7.3       0            +6.7       --        --     --
R30    both levels, clock trim       trial (13)     +13.6      0            +15.9      --        --     --
R30    both levels, flat             flat timing    -0.7       -0.7         +6.5       --        --     --
R31    hre_port, bus clock trim      sign-off (14)  +30.4      0            +4.9       --        0      17,748 die
R31    kenton_hre, after its ECO     sign-off (14)  +17.0      0            +11.7      --        0      168,142 die
R31    both levels, flat             flat timing    -20.3      -121.7       +4.9       --        --     --
R32    hre_port, input recovery      sign-off (15)  +30.5      0            +6.1       --        0      17,748 die
R32    kenton_hre, R31's layout      sign-off (15)  +17.0      0            +11.7      --        0      168,142 die
R32    both levels, flat             flat timing    +6.5       0            +6.1       --        --     --
R33    hre_port, mended RTL          sign-off (16)  +35.9      0            +7.1       --        0      17,723 die
R34    hre_port, mended RTL          sign-off (17)  +31.0      0            +5.2       --        0      17,748 die
R34    kenton_hre, after its ECO     sign-off (17)  +16.2      0            +19.8      --        0      168,142 die
R34    both levels, flat             flat timing    +16.2      0            +7.7       --        --     --
R34    kenton_hre, bump trial        IR only (18)   --         --           --         --        --     168,142 die
R34    kenton_hre, centre straps     IR only (18)   --         --           --         --        --     168,142 die
R35    kenton_hre, aligned M7 trial  IR only (19)   --         --           --         --        --     168,142 die
R35    hre_port, same as R34         sign-off (20)  +31.0      0            +5.2       --        0      17,748 die
R35    kenton_hre, aligned M7 grid   sign-off (20)  +11.5      0            +15.7      0         0      168,142 die
R35    both levels, flat             flat timing    +11.5      0            +7.7       --        --     --
R35    both levels, flat again (21)  flat timing    +5.3       0            +7.7       --        --     --
R36    hre_port, repeat of R35       sign-off (22)  +31.0      0            +5.2       --        0      17,748 die
R36    kenton_hre, repeat of R35     sign-off (22)  +11.5      0            +15.7      0         0      168,142 die
R36    both levels, flat             flat timing    +5.3       0            +7.7       --        --     --
=====  ============================  =============  =========  ===========  =========  ========  =====  ================

(1) Ideal clock, before the tree and hold repair.
(2) The flow's final report with its own parasitics.
(3) The sign-off run's figures are in its record.
(4) At the tree stage.
(5) Sign-off's extracted parasitics read by the ECO stage, both modes at once; no
    sign-off run.
(6) The flow's repair after global routing, on its estimates.
(7) Mode func at the slow corner only; the other runs of ``make flat`` did not start.
(8) The ECO stage's own timing on sign-off's parasitics, after its Vt swap and hold
    repair; the stage then stopped in global routing (GRT-0116), which ended R24's
    ``make signoff``.
(9) Groups parasitics, slack, electrical and routing only, on R24's top after the ECO
    stage of ``3773a92``; no record.
(10) Continued by hand on R27's build after the ECO's swap step stopped on an escaped
     instance name; run without ``--record``. Not a clean ``make signoff``.
(11) Partition part of a ``make signoff`` from a clean clone of ``b31b333``, moved on to
     ``bd15895`` and ``34f78af`` before its partition ECO (both change only the ECO
     scripts and the pending list); ``routing`` fails on 3 M4 markers, every other check
     passes. The top's sign-off: 28 checks pass, ``levels`` fails on the partition. Flat
     setup and hold pass everywhere; skew fails at the slow corner (-31.1 to +38 ps) and
     typical (30.3 ps). Ended 01:08 with exit 2; no record of its own yet.
(12) ``make port-final`` then ``make signoff`` from a clean clone of ``ed87daa`` on a new
     machine, moved on to ``b775481`` before the partition's ECO and to ``00e0389``
     during the partition's sign-off, which was run again by hand on the same database
     with the emptied pending list (its first run failed on the stale row alone). Top:
     ``SIGNOFF PASS``, 29 checks. Flat: setup and hold pass everywhere; skew fails in
     mode func at the slow (core -39.5, feedthrough +32.2 ps) and typical corners.
(13) Clock trim by Vt swaps on copies of R29's routed partition and top; the top's
     figures are from its sign-off groups parasitics, slack, clocks and electrical.
     Flat mode func only; skew fails at the slow corner (core -32.9 ps).
(14) ``make signoff`` from a clean clone of ``1c3c487`` on a new machine, neither moved
     on nor continued by hand (release 1.1). Both levels ``SIGNOFF PASS`` (28 and 29
     checks). Flat: partition-to-partition skew passes everywhere (worst +28.4 ps
     slow); setup fails in mode func at the slow corner on the north receive valids.
(15) Trial on copies of R31's routed partition and top: the partition's ECO with the
     input delay-cell recovery and an 8 ps hold margin. Partition ``SIGNOFF PASS``, 29
     checks. Top ``SIGNOFF FAIL`` on ``macros`` alone (the new partition abstract
     against R31's, with which the top was laid out). Flat: every mode and corner
     passes setup, hold and skew.
(16) Trial of the mended RTL with power and IR at full load, ``make port-views`` in a
     clean clone of ``fe15529`` and the partition's sign-off at ``ae342d9``.
     ``SIGNOFF PASS``, 28 checks, IR drop 0.78% at 69.0 mW. The outline came out at
     133.128 um against the frozen 133.224 um, so no figure stands for a later commit.
(17) ``make signoff NUM_CORES=14`` from a clean clone of ``8fdcda5``, neither moved on
     nor continued by hand. Partition ``SIGNOFF PASS``, 28 checks. Top ``SIGNOFF FAIL``
     on ``ir`` alone at full load (VDD 2.29%, VSS 2.51%, limit 2.0%), 28 checks pass.
     Flat: setup, hold and skew pass in both modes at every corner (skew worst 16.8 ps).
(18) ``signoff run --only power,ir`` on R34's routed top: with a trial bump plan,
     columns 11.27 um either side of each partition's centre, VDD 2.08%, VSS 2.14%; on
     a copy with an M7 strap of each rail over each partition's centre column (for the
     IR check only), 1.67% and 1.77%, and with both 1.32% and 1.43%.
(19) ``signoff run --only power,ir`` on a copy of R34's routed top whose grid was laid
     again by pdngen with the M7 straps of ``2d404a9`` (``scripts/ir_trial_regrid.tcl``):
     VDD 1.70%, VSS 1.75%.
(20) ``make signoff NUM_CORES=14`` from a clean clone of ``2d404a9``, neither moved on
     nor continued by hand. Partition ``SIGNOFF PASS``, 28 checks, equal to R34's. The
     top passed every check, IR drop at full load among them (VDD 1.70%, VSS 1.75%), and
     failed only on its stale pending row; ``make signoff-top`` again at ``70b8edf``,
     with the pending list emptied, on the same databases: ``SIGNOFF PASS``, 29 checks.
     Flat: setup, hold and skew pass in both modes at every corner (skew worst 21.8 ps).
     Release 1.2.
(21) ``make flat`` at ``70b8edf`` on R35's sign-off folders, with the parasitics read
     before the constraints, as sign-off reads them (``c22d24a``): the SDC's reference
     register is then chosen on extracted clock wires. Every mode and corner passes;
     the receive valids into the north partitions are the worst setup paths (+5.3 ps).
(22) ``make signoff NUM_CORES=14`` from a clean clone of ``ece27ff``, neither moved on
     nor continued by hand. Both levels ``SIGNOFF PASS`` at the first sign-off, every
     figure of ``runs/signoff.csv`` equal to R35's, every final check and
     ``make views-derates`` passing.
