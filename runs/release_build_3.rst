Release build 3: make signoff from a clean clone of 9842ad6
==========================================================

Commit 9842ad6 holds the notch stage of commit c65c372 and the rerouting
pass of commit b09d093. The commits after c65c372 change only documents
and records. ``make signoff SIGNOFF_ARGS=--record`` ran on it in a fresh
clone with an empty build folder, the partition at 6 threads and the top
at 8, from 05:09 UTC. The build did not finish. Its machine was shut down
while the second sign-off of the top ran, and its build folder and logs
went with it, so the figures below were read from its logs while it ran
and cannot be read again.

Partition, run cfe_group_signoff_8
----------------------------------

The partition built in 16 minutes (placement 29 s, tree 127 s, route
731 s) and its sign-off ended SIGNOFF PASS with 28 checks passed. Every
recorded figure equalled that of cfe_group_signoff_7 (setup +0.629 ns,
hold +0.061 ns, 64.51 mW), so the record was left unchanged.

Top, runs noyon_cfe_route_7 and noyon_cfe_eco_14
------------------------------------------------

Synthesis gave 36,856 cells. Placement took 206 s (+0.121 ns), the tree
364 s (-0.320 ns) and the route stage 4,883 s. The routed database was
byte for byte that of runs noyon_cfe_route_6 and noyon_cfe_route_5
(setup -0.255 ns, hold -0.076 ns). The ECO and the notch stage wrote a
final database, DEF and netlist byte for byte those of run
noyon_cfe_eco_13, which was signed off as noyon_cfe_signoff_12. The GDS
differed from that run's in its header's date alone.

.. code-block:: text

   eco_shift     314 s  394 nets changed in shift mode
   eco           314 s  520 cells added, 23 resized, 1,493 nets changed, 783 wires taken off
   eco_route_1  1844 s  one router session, 0 violations; u_cluster.other_newest[8] routed again alone
   eco_notches     4 s  1 notch filled on TopMetal1 at 1366.12 2050.0 um; 0 left
   slow  setup    0.046 ns  hold    0.219 ns
   fast  setup    1.419 ns  hold    0.040 ns

Sign-off of the top, runs noyon_cfe_signoff_13 and noyon_cfe_signoff_14
-----------------------------------------------------------------------

Run noyon_cfe_signoff_13, inside ``make signoff``, was killed by the
kernel for want of memory (``Out of memory: Killed process`` for the
sign-off's own process at 13.7 GB) after its design, size, placement,
antenna, structure, crossing, equivalence and grid checks had passed. A
scratch build of the next clock tree ran beside it, its top routing at 8
threads and a sign-off of its partition at 4 cores
(``runs/noyon_cfe_clock_skew.rst``). ``make signoff`` went on to its own
checks, whose simulations of the netlists began.

The sign-off of the top then ran again alone in the same build folder,
at 8 cores, as run noyon_cfe_signoff_14. Its LVS, gate-level simulation,
RTL and IR checks had passed and its DRC was running when the machine
was shut down. No result of it, of flat timing, clock skew, IR share or
the hand-off read-back, and no end of the simulations was seen.

What it shows
-------------

From an empty build folder, ``make signoff`` rebuilt the signed-off
final database of the top byte for byte, and the partition to the same
recorded figures. The top's sign-off needs about 14 GB, and nothing else
heavy may run beside it. The release is still to come from one build
that ends.
