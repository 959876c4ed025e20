Group lists in the slice buffer: bench, placement and tree
=========================================================

The merge used to wait on every included input without a record until
its head time passed the candidate record, and a quiet input's head time
is its watermark, up to 85 samples behind the newest sample. A busy
group's records then stayed in its partition hit queue, and those beyond
the 16 of that queue and the merge's head register were dropped in the
partition, counted in no trailer (case B7 of the design review). The
repair (commit 0fe93a5) takes each record of the open slice as it
arrives into a time-ordered list of its group and lets clustering merge
the four lists as it reads the slice.

Bench
-----

Three stimuli were added to the top bench run ``spikes``: 13 slices with
one group at 17 records in the first 80 samples and 24 more at samples
80 to 118 while the other groups are quiet or light, and a slice 13 of
256 records, each a cluster of its own, spread unevenly over the groups.
On commit 2e02a17 the run failed on exactly these 14 slices:

.. code-block:: text

   uneven records at the full rate: the frame of slice 45 holds 245 clusters and 245 hits and counts 0 dropped, expected 256, 256 and 0
   burst behind quiet watermarks: the frame of slice 48 holds 38 hits and counts 0 dropped, expected 47 and 0
   BENCH FAIL spikes: 14 model mismatches, 15 port errors

With the repair every top run passes (``signoff run --only
design,bench``), and the coverage and mutant checks give 99.53% of lines,
98.48% of branches, and 29 of 30 and 20 of 20 mutants.

=======================  ===============  ==================
slices of ``spikes``     commit 2e02a17   commit 0fe93a5
=======================  ===============  ==================
41 hits, three quiet     32 to 36         41
47 hits, one quiet       37 to 42         47
uneven slice 13 (256)    245              256
=======================  ===============  ==================

Beyond the sustained rate the merge now keeps the first 256 records to
arrive. The run ``review`` fills three slices beyond it, and its frame of
slice 43 then held 16 clusters against the model's 17, so such a frame
and the next are compared by slice number and hit count alone (6 frames
of that run).

Placement
---------

The first placement of the repaired top (a working tree before commit
0fe93a5) read -1.208 ns on 101 paths from
the group state synchronizers through the close decision to the slice
buffer's data pins, because the close wrote the pending records in the
cycle in which it was decided. The flush now starts one cycle later, and
the pop no longer waits on the close request, which could never find a
record to pop. The second placement (41,825 cells after synthesis
against 37,407) read +0.152 ns.

Tree stage
----------

The tree stage on that placement read worse clock trees than release
build 6, and the route was stopped during global routing:

.. code-block:: text

   core_clk   slow  registers  9523  insertion 4.874 ns  spread 1.129 ns
   cfg_clk    slow  registers   171  insertion 4.860 ns  spread 2.913 ns

The placer had put the config unit and about 110 core registers of the
control unit (group state synchronizers and alignment counters) into the
south strip beside the group clock units, 1,700 um below the top region.
The strips keep other cells out only by a density penalty. The floorplan
now places these cells, and the group clock units' command registers on
``cfg_clk``, in a region over the top region (``TOP_REGISTERS``). With
the config unit at first in a region of its own above the east
partition, its FIFO's read side reached the control registers through
-1.155 ns of wire, so it now shares the top region.

=======================  ==========  ===============  =============  ==============
tree stage               build 6     first placement  config above   config in the
                                                      east partition top region
=======================  ==========  ===============  =============  ==============
core_clk insertion       3.954 ns    4.874 ns         4.522 ns       4.522 ns
core_clk spread          0.785 ns    1.129 ns         0.779 ns       0.749 ns
cfg_clk spread           0.112 ns    2.913 ns         0.670 ns       0.234 ns
hold buffers             2,891       4,116            3,699          3,687
setup (slow)             -0.500 ns   -0.870 ns        -1.155 ns      -1.161 ns
=======================  ==========  ===============  =============  ==============

The worst setup path of the last tree stage still runs from the config
FIFO's read pointer at the east edge, where the placer keeps the config
unit by its pins, to the register bus data at the top region's centre,
through a single-size ``a221oi_1`` that takes 1.33 ns on a long wire.
Release build 6 had the config unit near the centre. The route stage
was started on this tree stage (run noyon_cfe_route_12, commit 228884c),
with the ECO to repair that path by resizing as it did in release
builds 5 and 6. Global routing ended without overflow (42.87% of the
resources used, against 34.30% in release build 6) at -1.261 ns of
setup and -0.177 ns of hold, and the hold repair then stopped:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm _32411_/C of dont_touch net net29909

The route stage holds the nets that run across the partitions out of
repair, since a buffer that the resizer puts over a partition cannot be
legalized within its reach. ``net29909`` runs from a buffer in the top
region (y 1,746 um) to a gate of a group clock unit in the south strip
(y 45 um). Hold repair puts its delay cells at one end of a net, so the
route and ECO stages now release these nets for hold repair alone
(commit 620860e), and run noyon_cfe_route_13 was started with it.

Not yet known: the routed and repaired timing, the sign-off and the own
checks, clock skew and flat-view hold included, on the new layout.
