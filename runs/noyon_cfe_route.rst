Top routing
===========

The top was taken from its clock tree through global route, repair,
antenna repair, detailed route, fill and GDS on the resized floorplan
(noyon_cfe_floorplan_area.rst, noyon_cfe_place_repair.rst,
noyon_cfe_cts_clocks.rst). The netlist is the top's synthesis of 07:19,
from the RTL of the working tree at 3e1628f; later changes to the top's RTL
are not in this layout.

First attempt
-------------

The first attempt ran on the clock tree database whose group clock units
were partly outside the strip (noyon_cfe_cts_clocks.rst). Global route
ended without overflow after 17 extra iterations, but the route stage then
stopped in its hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 872 endpoints with hold violations.
   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0035]  hold16509
   [ERROR DPL-0036] Detailed placement failed.

The stage repairs hold under incremental global routing, and there the
resizer legalizes each new buffer itself, within 500 sites and 100 rows
(378 um). A hold buffer placed over a partition is 1,663 um tall away from
the nearest rows on one side, so it found no site. The other stages
legalize with the level's own limit (2,000 um at the top) after moving
cells off the partitions.

A second attempt repaired without incremental routing, to legalize with
the top's own limit afterwards. The resizer still legalized its own
buffers on the routed wires, and repair_design stopped the same way on
two long-wire buffers:

.. code-block:: text

   [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.
   [INFO DPL-0035]  wire14851
   [INFO DPL-0035]  wire14853
   [ERROR DPL-0036] Detailed placement failed.

The top's route stage therefore repairs nothing at global route and keeps
the repairs of the clock tree stage, which legalizes with the top's limit.
The partition keeps its incremental repair. After global route the top's
hold was -0.090 ns, the price of this choice.

Result
------

Global route ended without overflow after 13 extra iterations (4 minutes):

.. code-block:: text

   Total          2210320        860853           38.95%             0 /  0 /  0
   route: global route without overflow

Antenna repair on the global routes inserted 218 diodes and 243 jumpers.
Detailed routing went from 31,047 violations after its first iteration
(mostly Metal5 shorts and Metal2 spacing) to 0 after six more (seven
iterations, about 24 minutes). The antenna check then found 65 nets. A
first round of 155 diodes and rerouting (3,522 violations, then 0) left 4
nets, and a second round added 9 diodes, after which check_antennas and the router's own check were
clean. The GDS (flow/gds.py) wrote 368 cells with 0 errors, and
runs/noyon_cfe_route.png shows the routed top.

Timing after detailed route, on the nominal extraction at both corners:

.. code-block:: text

   slow  setup   -4.415 ns  hold   -0.196 ns
   fast  setup    1.026 ns  hold   -0.037 ns
   tns max -1866.724
   core_clk   slow  registers  7826  insertion 3.869 ns  spread 0.592 ns
   cfg_clk    slow  registers   174  insertion 0.828 ns  spread 0.021 ns
   smp_clk2   slow  registers    35  insertion 2.058 ns  spread 0.022 ns

=============================  =============  =============  =============
slow corner unless stated      placement      clock tree     routed
=============================  =============  =============  =============
setup WNS, ns                  -3.328         -3.064         -4.415
setup TNS, ns                  -2844.4        -1064.6        -1866.7
hold WNS slow, ns              -0.579         0.069          -0.196
hold WNS fast, ns                             0.035          -0.037
setup WNS fast, ns                            0.914          1.026
global route overflow                                        0
router violations                                            0
antenna nets                                                 0
=============================  =============  =============  =============

Placement figures use ideal clocks. Stage times on 6 threads, with other
runs sharing the machine: place 421 s, clock tree 573 s, route 3,061 s
(global route 4 minutes, detailed route 24 minutes, two antenna rounds
15 minutes), GDS and picture 34 s.

Open
----

Setup is missed by 4.4 ns on the clustering paths, whose logic alone is
longer than the period (noyon_cfe_place_repair.rst), and 1.35 ns was lost
from the clock tree stage to the extracted wires. Hold misses at the slow
corner are on the slice buffer's data pins (``A_DIN[35]``, -0.196 ns) and
at the fast corner 0.037 ns, since the top no longer repairs hold at
global route. Slew misses remain on three partition-pin diodes (3.78 ns
against 2.51 ns) and on some high-fanout nets. Extraction used the kit's
nominal rules for both corners. No views, per-corner SPEF or signoff run
were made from this database.
