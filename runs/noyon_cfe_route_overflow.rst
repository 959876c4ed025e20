Top global route overflow
=========================

The top reached global routing with the partition's routed views, 2,061
antenna diodes at the partition pins and about 54,000 placed cells. Global
route did not converge: after the first pass it went on with the router's
extra iterations, about 40 s each, and was stopped at iteration 12 of 100,
eleven minutes in, without reaching detailed routing.

A separate global route of the same clock tree database, allowed to end
with congestion after three iterations, gave the overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          189761         95787           50.48%             1 /  5 / 623
   Metal3          345965        229999           66.48%             6 /  1 / 13523
   Metal4          476452        176594           37.06%             1 /  6 / 1664
   Metal5          613545        357365           58.25%             9 /  1 / 14432
   TopMetal1          52493         11021           21.00%             1 /  3 / 551
   TopMetal2          42644         22226           52.12%             2 /  1 / 314
   Total          1720860        892992           51.89%            20 / 17 / 31107

Diagnosis
---------

Of the 12,115 congested tiles, about 9,500 lie in the top region
(y above 1,704 um) between x = 1,000 and 2,500 um, where the merge, the
input queues and clustering sit, and most of the rest just below it over
``u_group1`` and ``u_group2``, where only TopMetal2 is free. The nets named
in the report are clustering slot registers, input queue rows and the
clock nets of their gated banks. The overflow is horizontal, on Metal3 and
Metal5. The top netlist has 34,404 cells from synthesis against the
12,000 planned, and the top region was sized from that netlist at 45.5%
starting utilization, but ties, repair, the tree and 2,432 hold buffers
brought the top to about 54,000 cells in the same 510 um high region.

Fix
---

None in this run. Detailed routing was not started with overflow. The top
region's height (TOP_UTILIZATION) and the placement density are the flow's
levers, to be judged at global route once the top netlist settles.

Not done
--------

The top has no routed database, GDS, views or picture from this run, so
``make handoff`` does not complete.
