==================
Kenton-HRE run log
==================

Every run that decided something is listed in the following table, failed ones too.
Slacks are at the slow corner for setup and the fast corner for hold, with 5% derates
and 30 ps (setup) or 8 ps (hold) of uncertainty. A dash marks a figure that the stage
does not give. Each run has a record of its own in this folder.

=====  ============================  ============  ========  ===========  ========  ========  =====  ================
Run    Level and variant             Stage         WNS (ps)  TNS (ps)     Hold      Overflow  DRC    Area (um2)
=====  ============================  ============  ========  ===========  ========  ========  =====  ================
R01    hre_port, two and one lanes   synthesis     --        --           --        --        --     4,094 / 4,755
R02    hre_port, two lanes           placement     +31.2     0            -3.1 (1)  --        --     4,725 cells
R03    hre_port, two lanes           clock tree    -471.9    -324,723     failed    --        --     --
R04    kenton_hre, eight partitions  placement     -90.3     -159.0       -0.0 (1)  --        --     167,611 die
=====  ============================  ============  ========  ===========  ========  ========  =====  ================

(1) Ideal clock, before the tree and hold repair.
