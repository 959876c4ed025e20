Top placement timing
====================

The top was placed again on the passing partition's views (rebuilt from
commit b7d6736, the same DEF, LEF and Liberty as the layout of
cfe_group_signoff_2) after one change to the clustering at commit bda4f7c.
Its worst setup slack at placement was -2.704 ns against the target of
-0.375 ns:

.. code-block:: text

   -2.704 ns     4 endpoints  group_enable -> u_merge.rejoin_wait
   -2.643 ns    48 endpoints  group_enable -> slice_write_data
   -2.641 ns     4 endpoints  group_enable -> input_path.prefetch.head_valid

Cause
-----

Two faults stood behind these paths. Setup repair had strung 14 and 20
``rebuffer`` cells in series on the worst path, about 0.1 ns each, and the
paths themselves crossed the top region. ``group_enable`` sits with the
config unit at the east edge (x = 3,260 um), the merge sat at the west
(x = 330 to 1,700 um), and the prefetch heads spread along the four
partitions, so the merge's one-cycle pop loop ran through 1.5 to 2 mm of
wire. Gates of the smallest size (``nand3b_1``, ``nor3_2``) drove these
wires with 1.7 to 2.5 ns of slew.

Taking the chains out of that placement and repairing again without
buffering moved the slack from -2.704 to -2.649 ns and the TNS from -422
to -134 ns. The merge now works from its own copy of ``GROUP_ENABLE``.
Regions were then tried for the merge with its prefetch heads and for the
clustering's slot and tower state:

* registers only, moved into the regions after global placement, the
  merge alone: -3.002 ns, the clustering's evaluation now worst;
* registers and the logic that feeds only them (16,000 cells): -26.2 ns
  before repair, since 18,000 cells were moved after global placement.
  Stopped;
* timing-driven global placement with register regions: -1.918 ns, with
  the last gate before each fenced register driving a long wire;
* regions as placement groups, which global placement honours:
  GPL-0307 (divergence) in the second global placement.

Timing-driven global placement without regions kept each loop together.
Its remaining misses were in the clustering: from the slice-end step
through the 24 x 24 join compare to the target and merge order, and from
the write-out choice through the free-slot and forced-close selection.
The clustering now registers the joined clusters and chooses the target
in the next cycle (3 cycles per hit, 768 of the 853 cycles of a slice),
and forms the free and forced slot with and without the write-out and
selects one late.

Result
------

=================================  ==========  ===========  ===========
slow corner, ideal clocks          start       merge copy,  timing
                                               region       driven
=================================  ==========  ===========  ===========
setup WNS, ns                      -2.704      -3.002       +0.002
setup TNS, ns                      -422.2      -105.0       0.0
hold WNS, ns                       -0.569      -0.575       -0.495
placement stage, s                 554         626          298
=================================  ==========  ===========  ===========

The last column is the top's placement at the RTL with the clustering
change and the flow settings now committed (``PLACE_TIMING_DRIVEN``,
``REMOVE_BUFFER_CHAINS``, no regions). Hold at placement uses ideal clocks
and is repaired after the tree. The region code was taken out again.
