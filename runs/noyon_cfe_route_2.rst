Top routing on the timing-driven placement
==========================================

The top was taken from its timing-driven placement (noyon_cfe_place_timing.rst)
through the clock tree, global route, repair, antenna repair and detailed
route, on the partition views of the passing layout.

Congestion
----------

The first global route of the timing-driven placement had not ended
after 25 extra iterations and 55 minutes, and was stopped. A three-iteration
probe on the same database read 5,503 overflowed edges, against 312 for the
earlier placement that routed (noyon_cfe_floorplan_area.rst):

.. code-block:: text

   Metal2          254070        118651           46.70%             1 /  2 / 556
   Metal3          463228        265957           57.41%             4 /  1 / 1527
   Metal5          807978        371407           45.97%             7 /  1 / 2875
   Total          2288890        938049           40.98%            16 / 10 / 5503

The congestion report puts every overflowed edge between x = 1,390 and
1,720 um and y = 1,770 to 2,170 um, where timing-driven placement had
gathered the merge, the clustering's slot state and the input queues'
read sides. These are through-routes, not dense cells: a placement
density of 0.32 in place of 0.42 gave 9,166 overflowed edges, and
routability-driven placement alone 4,738. The top's layer adjustments,
copied from the partition (Metal2 0.65, Metal3 0.5, 0.15 above), had
left Metal3 and Metal5 short in that area. With 0.5, 0.3, 0.1, 0.05 and
0.1 the probe read 402, and the route stage's global route ended without
overflow after 11 iterations.

Repair at global route
----------------------

The top now repairs at global route like the partition, with the 132 nets
from the south strip over the partitions to the top region held
unchanged, since a buffer on them lands over a partition and the
resizer's own legalization stops there (DPL-0036, noyon_cfe_route.rst).
The repair inserted 425 buffers on 216 nets and 8 hold buffers, with no
legalization failure:

=================================  ==========  ============  ============
worst of both corners              clock tree  global route  after repair
=================================  ==========  ============  ============
setup WNS, ns                      -1.214      -1.605        -0.635
setup TNS, ns                      -8.975      -50.231       -12.078
hold WNS, ns                       0.036       -0.182        0.033
=================================  ==========  ============  ============

The worst path after the tree ends on the clock-gate enable of a prefetch
row (``input_path[3].prefetch.storage[2].row_gate``), whose gated branch
gives the enable less time than a register would have.

Detailed route
--------------

Antenna repair on the global routes inserted 457 diodes and 484 jumpers.
Detailed routing went from 40,224 violations after its first iteration to
0 after six more. The antenna check then found 109 nets; a first round of
270 diodes and rerouting (5,403 violations, then 0) left 7 nets, and a
second round of 12 diodes left none. The GDS (flow/gds.py) wrote 360
cells with 0 errors.

.. code-block:: text

   slow  setup   -1.893 ns  hold    0.019 ns
   fast  setup    1.158 ns  hold   -0.072 ns
   tns max -89.682
   core_clk   slow  registers  8144  insertion 4.327 ns  spread 0.659 ns
   cfg_clk    slow  registers   174  insertion 0.953 ns  spread 0.040 ns

=============================  ============  ==============
flow extraction, nominal RC    repaired at   routed
                               global route
=============================  ============  ==============
setup WNS slow, ns             -0.635        -1.893
setup TNS slow, ns             -12.078       -89.682
hold WNS, ns                   0.033         -0.072 (fast)
router violations                            0
antenna nets                                 0
=============================  ============  ==============

The stage took 8,258 s on 6 threads while CI and other runs shared the
machine (global route 11 extra iterations, detailed route about 75
minutes, two antenna rounds about 40 minutes). Setup lost 1.26 ns from
global route to the routed wires, where the estimate had been optimistic
at the crowded middle of the top region. No ECO stage was run on this
database, so the routed misses stand in ``signoff/pending``.
