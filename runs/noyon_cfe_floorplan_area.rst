Top region sized from the top netlist
=====================================

The top's global route had overflowed by 31,107 (see
noyon_cfe_route_overflow.rst). The top region had been sized for a
starting utilization of 50% of the scan netlist's cell area
(``TOP_UTILIZATION = 0.50``), which gave a region 510.3 um high and a
placement density of 0.55 against a smallest feasible density of 0.52:

.. code-block:: text

   [INFO GPL-1004] Minimum Feasible Density        0.5200 (cell_area / free_area)
   Metal3          345965        229999           66.48%             6 /  1 / 13523
   Metal5          613545        357365           58.25%             9 /  1 / 14432
   Total          1720860        892992           51.89%            20 / 17 / 31107

Diagnosis
---------

The placer had no room to spread: the cells filled the whole top region to
about 95% of the free space before any repair. Ties, repair buffers, the
clock trees and hold buffers then added about 30% to the top's cell area
(748,108 um2 of scan netlist, about 975,000 um2 after the tree), so the
region finished near 65% full. The overflow tiles of that global route
(three iterations, on the clock tree database), counted by region:

=====================  ==================  ==================
region                 horizontal tiles    vertical tiles
=====================  ==================  ==================
top region             6,222 (17,613)      1,214 (1,743)
over the partitions    3,778 (6,344)       900 (1,032)
south strip            0                   1 (1)
=====================  ==================  ==================

Overflow is in parentheses. The tiles over the partitions lie within about
400 um of their north edge, where only TopMetal2 is free, and hold the
nets that the router pushed out of the region above. The cause is the top
region's area, not the channels or the partitions.

Fix
---

The top region is now sized for 35% starting utilization of the scan
netlist's cell area, which allows for the 30% that repair and the tree add
and leaves the region near 45 to 50% full at routing. The placement
density falls from 0.55 to 0.42, just above the new smallest feasible
density of 0.37, so the merge and clustering logic cannot crowd into the
middle of the region. The arrangement is unchanged: the partitions along
the south edge with 50 um channels, the 40 um south strip, the SRAMs on the
north edge with their pins facing south and ``core_clk`` between the slice
buffers.

=========================================  ================  ================
floorplan                                  before            after
=========================================  ================  ================
``TOP_UTILIZATION``                        0.50              0.35
top region height, um                      510.3             691.7
die, um                                    3548.16 x 2260.44 3548.16 x 2441.88
starting utilization (region and strip)    45.5%             32.7%
placement density (smallest feasible)      0.55 (0.52)       0.42 (0.37)
=========================================  ================  ================

A probe of three global-route iterations on a placement with the new
floorplan, before the tree, gave an overflow of 312:

.. code-block:: text

   Metal2          246667        104784           42.48%             1 /  1 / 232
   Metal3          446406        234365           52.50%             1 /  0 / 16
   Metal5          779733        321726           41.26%             2 /  0 / 62
   Total          2210320        789816           35.73%             5 /  1 / 312

Of those, 231 were one net, the buffered command reset of group clock
unit 0, routed straight across ``u_group0`` from the top region to the
strip with no vertical layer free. The remaining 80 lay on horizontal tiles
in the top region above ``u_group1``. On the clock tree database the same
probe gave 659, of which 462 were the ``smp_clk1`` and ``smp_clk2`` register
trees crossing their partitions (see below). The route stage's own global
route then ended without overflow after 17 extra iterations (5 minutes):

.. code-block:: text

   Metal2          246667        116168           47.10%             0 /  0 /  0
   Metal3          446406        254197           56.94%             0 /  0 /  0
   Metal5          779733        337116           43.23%             0 /  0 /  0
   Total          2210320        857361           38.79%             0 /  0 /  0

runs/noyon_cfe_congestion.png maps the overflow tiles of the two three-iteration
probes on the clock tree databases, before (left) and after (right), with
the partitions and the top region's lower edge outlined.

Two changes to the strip regions came out of the same runs and are
described in noyon_cfe_cts_clocks.rst: the regions keep only cells on the
unit's own ``smp_clkN``, and the placement stage moves region members that
global placement left outside back into their region. The probes above
were run before the second change.
