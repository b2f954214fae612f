==============================================
R04 First placed top with all eight partitions
==============================================

1 Run
=====

``make port-abstract top-place`` with 4 threads: the partition's abstract written from
its placed database of R02, one corner a session and from an SDC without
``set_driving_cell``; the top synthesized with the partition as a black box; the
floorplan of two rows of four, the south row mirrored; port buffers in the strips; the
M5 to M9 grid; global and detailed placement with the top logic fenced into the east
column. The timing is at each corner with ideal clocks, before any timing repair.

.. image:: images/kenton_hre_3_place.png
   :width: 600

2 Floorplan
===========

The die is 563.328 x 297.540 um. Its sizes are derived in the flow settings of the top
and given in the following table.

=======================  =========  ===================================================
Part                     Size (um)  Contents
=======================  =========  ===================================================
west margin              5.04
partition columns        4 x 133.032
column channels          3 x 2.04   no signals, no rows
east column              20.04      top logic, AXI, clock, reset and scan pins
south strip              6.48       4,464 core-side port buffers, 8 wires
south row (MY)           133.032    ports 1, 3, 5, 7
row channel              11.976     181 wires, 44% of its M4 and M6 tracks
north row (R0)           133.032    ports 0, 2, 4, 6
north strip              13.02      4,112 receive buffers, 185 wires, 45% of its tracks
=======================  =========  ===================================================

The partition origins lie on the 0.048 um grid (x = 5.040, 140.112, 275.184 and
410.256 um; y = 6.480 for the south row and 151.488 for the north row). Each receive
and core-side die pin lies straight above or below the partition pin of its net, so odd
ports come out with their bit order mirrored. The grid has 0.544 um M7 straps and
1.6 um M8 and M9 straps at a 12.8 um pitch per rail, and about 2,000 via arrays per
rail join M7 to the partitions' M6 pins. ``check_power_grid`` is clean.

3 Result
========

The report of the placed top read as follows.

.. code-block:: text

   Die             563.328 x 297.540 um
   Partitions      8
   Top cells       21653, 11113 in the east column
   Receive buffers 4112, 4112 in the north strip
   Core buffers    4464, 4464 in the south strip
   slow  setup WNS    -90.3 ps  TNS     -159.0 ps
   slow  hold  WNS     26.9 ps  TNS        0.0 ps
   fast  setup WNS    194.9 ps  TNS        0.0 ps
   fast  hold  WNS     -0.0 ps  TNS       -0.0 ps

The worst setup paths are ``scan_en`` into ``u_port0`` (-90.3 ps) and ``u_port2``
(-45.7 ps), then ``rx0_valid`` into its idle detector (-8.3 ps).

.. code-block:: text

   100.00  100.00 ^ input external delay
            671.21 ^ u_port0/scan_en (hre_port)
  -389.09  580.91   library setup time
            -90.30   slack (VIOLATED)

``check_setup`` reported 8 unconstrained endpoints: ``core1_route[10]``,
``core3_route[10]``, ``core5_route[10]``, ``core7_route[10]`` and ``ft_in[524]`` of
``u_port1``, ``u_port3``, ``u_port5`` and ``u_port7``.

4 Diagnosis and next step
=========================

``scan_en`` crosses the die from the east pins to the west column in about 540 ps, and
the partition's abstract asks for 389 ps of setup at its pin, because the enable fans
out to every scan flip-flop and clock gate inside. In mode ``func`` the enable is held
low by the test controller. The next pass holds it by case analysis in the sign-off
``func`` mode and leaves it free in the flow, so that repair covers the shift paths,
as the shift mode then times them at 10 ns.

The unconstrained endpoints come from the partition. Bit 10 of the route field is the
OVERRUN bit of slot position 0, which is never set (the specification's lookup
section), so synthesis ties the pin and the abstract has no arc for it. The early
sign-off run lists them, and ``signoff/pending`` carries the row until RTL freeze.

The top logic stays in the east column only with the placement fence, and
routability-driven placement is off, because the partitions block M2 to M6 and the
congestion estimate did not converge with them. The top has no scan chains yet.
