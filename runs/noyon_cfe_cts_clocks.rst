Top clock trees on the resized floorplan
========================================

The top's earlier clock tree run gave ``core_clk`` an insertion of
4.74 ns with 1.12 ns of spread over the top's registers at the slow corner,
and ``cfg_clk`` 4.24 ns with 2.77 ns of spread against its 2.55 ns budget.
The first tree on the resized floorplan fixed ``cfg_clk`` but broke the
sample clocks:

.. code-block:: text

   core_clk   slow  registers  7826  insertion 3.710 ns  spread 0.469 ns
   smp_clk0   slow  registers    35  insertion 4.310 ns  spread 1.263 ns
   cfg_clk    slow  registers   174  insertion 0.848 ns  spread 0.015 ns
   smp_clk3   slow  registers    35  insertion 5.326 ns  spread 1.003 ns

Diagnosis
---------

``cfg_clk``: the config unit's command registers carry the group clock
units' names after flattening (``group_clock[N].unit.run_pulse`` and
others), so the strip regions had taken them in and the ``cfg_clk`` tree
ran from the east ports down to the strip under all four partitions. The
floorplan now keeps in each strip only the cells on that unit's own
``smp_clkN`` (two to five registers per unit are left out), and the whole
``cfg_clk`` tree stays in the top region.

Sample clocks: 48 of the 144 group clock unit cells were placed in the
top region, just above their partitions, and their register trees crossed
the partitions (``clknet_3_6_1_smp_clk1_regs`` and its ``smp_clk2`` twin
took 462 of the 659 overflow tiles of a three-iteration global route
probe). Global placement does not hold a region's members inside it: the
cells had stayed in the strip before only because the config unit's
registers, themselves wrongly in the strip, pulled them there. Making the
regions placement groups (``dbGroup`` in each region) stopped global
placement with GPL-0304 (a density of -0.0 for the strip regions). The
placement stage now moves each region member that global placement left
outside to the nearest point inside its region before scan stitching and
legalization (48 cells at the top; the partition has no regions).

Macro clustering
----------------

The tree builder clustered the 85 macro and clock-gate sinks of
``core_clk`` in groups of four within a diameter of 3,326 um (its default,
the die). A run with a diameter of 200 um gave 3.882 ns and 0.590 ns of
spread, against 3.710 ns and 0.469 ns with the default, so the default was
kept.

Result
------

The figures are at the slow corner, from the stage's report (registers,
partitions left out) and from the clock pins of the partitions.

=================================  ================  ================  ===========
slow corner                        earlier top run   this run          budget
=================================  ================  ================  ===========
``core_clk`` to partition pins                       1.678 to 1.909    2.45
``core_clk`` top registers         3.62 to 4.74      3.241 to 3.710
partition registers (pin plus                        3.34 to 4.18
1.66 to 2.27 from the view)
``smp_clkN`` to partition pins                       0.894 to 1.004    3.15
``smp_clkN`` top registers         2.05 to 2.19      1.845 to 2.007
``cfg_clk`` registers              1.47 to 4.24      0.833 to 0.848    2.55
=================================  ================  ================  ===========

Setup after the tree and its repair was -3.064 ns (TNS -1064.6 ns) at the
slow corner and 0.914 ns at the fast corner. Hold was 0.069 ns and
0.035 ns after 1,467 hold buffers (the earlier top run needed 2,432).

Open
----

The top's ``core_clk`` registers (3.24 to 3.71 ns) arrive on average about
0.3 ns before the partitions' (3.34 to 4.18 ns), and the partitions' own
spread (0.61 ns from their view) is over their 0.25 ns budget. The
matching was read from these ranges, not measured flat.
