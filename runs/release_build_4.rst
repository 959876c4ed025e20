Release build 4: make signoff from a clean clone of 9842ad6
==========================================================

Release build 3 did not end (``runs/release_build_3.rst``), so ``make
signoff SIGNOFF_ARGS=--record`` ran again on commit 9842ad6 in a fresh
clone with an empty build folder, the partition at 6 threads and the top
at 8, from 09:18 UTC. Its machine runs each stage about 1.9 times as long
as that of build 3. For the first two hours a scratch build of the
partition and of the top's tree stage ran beside it at 4 threads
(``runs/noyon_cfe_clock_skew.rst``).

Partition, run cfe_group_signoff_9
----------------------------------

=========  ==========  ==========
stage      build 3     build 4
=========  ==========  ==========
place      29 s        59 s
cts        127 s       234 s
route      731 s       1,604 s
sign-off   about 20 m  2,159 s
=========  ==========  ==========

The sign-off ends SIGNOFF PASS with 28 checks passed, and every recorded
figure equals that of cfe_group_signoff_8 (setup +0.629 ns, hold
+0.061 ns, 64.515 mW).

.. code-block:: text

   figures: ... synth_cells=23142 ... power_mw=64.515 period_ns=7.5 setup_slack_ns=0.62931 hold_slack_ns=0.060838 ...
   SIGNOFF PASS cfe_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top
---

=============  ==========  ==========
stage          build 3     build 4
=============  ==========  ==========
synth          not read    92 s
place          206 s       359 s
cts            364 s       697 s
route          4,883 s     8,514 s
eco_extract    not read    64 s
eco_shift      314 s       543 s
eco            314 s       587 s
eco_route_1    1,844 s     3,441 s
eco_notches    4 s         8 s
=============  ==========  ==========

Global route reads as in build 3, -0.527 ns before repair and -0.545 ns
after it, and the routed extraction too (setup -0.255 ns, TNS -0.930 ns,
hold -0.076 ns). The ECO again added 520 cells and resized 23, and its
placed database read setup +0.090 ns and hold +0.080 ns. Its router
session ended with 0 violations, ``u_cluster.other_newest[8]`` was
routed again alone, and the notch stage filled the same TopMetal1 notch
at 1366.12 2050.0 um and found 0 left. The routed ECO reads as in build
3:

.. code-block:: text

   slow  setup    0.046 ns  hold    0.219 ns
   fast  setup    1.419 ns  hold    0.040 ns

The top's GDS and views were written by 14:10 UTC, and its sign-off, run
noyon_cfe_signoff_15, was running at 14:30 UTC. The four-state
simulation (``make four-state-sim``) ran by hand in the same clone while
the ECO routed, and passed on the RTL and synthesized netlists of both
levels. The other netlist simulations were started by hand beside the
top's sign-off, since the recipe runs them only after it.
