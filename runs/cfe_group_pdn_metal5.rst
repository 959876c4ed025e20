Partition grid with Metal5 straps
=================================

The partition grid was first built with Metal1 rails, Metal5 straps and
TopMetal1 straps. pdngen stopped on it:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (10.0800, 11.1200) - (830.8800, 468.9400) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (10.0800, 1201.8200) - (830.8800, 1655.8600) on Metal1 for nets: VSS, VDD
   [WARNING PDN-0178] Remaining channel (167.5200, 468.9400) - (673.4400, 1201.8200) on Metal1 for nets: VSS, VDD
   [ERROR PDN-0179] Unable to repair all channels.

Diagnosis
---------

The three channels cover the whole core outside the delay-line macros, so
no rail was joined to anything. On SG13G2 Metal5 is a horizontal layer,
like the Metal1 rails. A Metal1 to Metal5 connection therefore has no
crossings, and pdngen places vias only where the two layers cross. A
Metal5 strap laid exactly over a rail of its own net (pitch 75.6 um, a
multiple of two rows) was tried as well, and gave the same result, since
parallel overlaps get no vias either. Channel repair then has no layer
to add.

With the rails joined straight to TopMetal1 and the Metal5 straps joined
only to TopMetal1, pdngen still stopped, now with 44 channels of
15.56 um between the two macros, each centred on a Metal5 strap. A
horizontal Metal5 strap lies over the rails of the other net along its
whole length, so the via stacks from those rails to TopMetal1 cannot pass
it. A 60.48 um pitch moved the bands and left 55.

=============================================  =====================  ========
grid (partition floorplan)                     connections            channels
=============================================  =====================  ========
Metal1, Metal5 at 75.6 um, TopMetal1 at 50 um  Metal1-Metal5-TM1      3 (all)
same, Metal5 over the rails                    Metal1-Metal5-TM1      15 (all)
Metal1, Metal5 at 75.6 um, TopMetal1 at 50 um  Metal1-TM1, Metal5-TM1 44
Metal1, Metal5 at 60.48 um, TopMetal1 at 50 um Metal1-TM1, Metal5-TM1 55
Metal1, TopMetal1 at 50 um (kept)              Metal1-TM1             0
=============================================  =====================  ========

Fix
---

The partition keeps Metal1 rails joined to TopMetal1 straps through via
stacks, which is also the kit's own platform grid. The delay-line macros
stand upright, so their Metal4 supply pins run east to west and the
TopMetal1 straps cross them. The macro grid joins them with Metal4 to
TopMetal1 stacks, which pass through Metal5 at each crossing. Metal5 straps
over these macros would run parallel to the pins and join none of them.

Static drop
-----------

On the routed partition the kept grid dropped 4.24 mV (0.35%) on VDD and
2.94 mV (0.24%) on VSS at the typical corner, against the partition's 2%
share. This is an estimate: the power (85.4 mW) is vectorless, with an
activity of 0.1 on inputs and registers, and the supply was fed over all
TopMetal1 straps (``make ir-cfe_group``), not over the top's TopMetal2
crossings alone. signoff's ir check has not been run.
