Top clock tree legalization
===========================

With the partition's routed views the top's clock tree was built, but the
legalization after it stopped twice:

.. code-block:: text

   [INFO DPL-0034] Detailed placement failed on the following 21 instances:
   [INFO DPL-0035]  delaybuf_3_cfg_clk
   [INFO DPL-0035]  clkbuf_0_cfg_clk_regs
   [ERROR DPL-0036] Detailed placement failed.

Diagnosis
---------

Every failing cell was on the ``cfg_clk`` tree. The east ports had been
spread over the whole east edge, so ``cfg_clk`` entered at the south-east
corner (3547.44, 30.98), beside the strip under ``u_group3``. The config
unit's command counters (26 registers on ``cfg_clk``) sit in that strip
next to the group clock units that they drive, and the rest of the unit
sits in the top region, 1,640 um further north. The tree builder placed
its buffers between them, over ``u_group3``. The stage moves such cells to
the nearer edge of the partition, and the strip under it was already full,
so the legalizer found no site within its 500 um vertical limit.

Fix
---

East and west ports now stand beside the top region (pins at
right:1727-2260), next to the config unit and the framer that serve them,
so the tree's root is in the top region. This alone still left 17
``cfg_clk`` buffers unplaced, since the counters in the strip still draw
the tree across the partition. The top's legalizer limit was raised to
2,000 um vertically, so those buffers can reach the top region.

Open
----

The ``cfg_clk`` tree still runs from the strip under ``u_group3`` to the top
region. Its insertion against the 2.55 ns budget, and whether the command
counters belong in the strip, were not reviewed in this run.
