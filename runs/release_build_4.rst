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

The top's GDS and views were written by 14:10 UTC.

Sign-off of the top, run noyon_cfe_signoff_15
---------------------------------------------

The sign-off ran alone beside the netlist simulations below, from 14:18
UTC, at the machine's default cores, and took 5,812 s, most of it in DRC.
Every recorded figure equals that of noyon_cfe_signoff_12, so
``runs/signoff.csv`` was written unchanged.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 910 s
   PASS  lvs          12 of 12 items passed, 1562 s
   PASS  drc          3 of 3 items passed, 5812 s
   figures: ... synth_cells=36856 ... power_mw=291.77 period_ns=7.5 setup_slack_ns=0.1917 hold_slack_ns=0.065675 ...
   SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Shift setup at the slow corner reads +3.770 ns and the worst rail 0.118%
(1.419 mV), as before.

Own checks
----------

The recipe runs the own checks after the top's sign-off, which on this
machine would have ended them about an hour after the sign-off. The
same make targets were therefore also started by hand in the same
clone: the
four-state simulation while the ECO routed, the netlist simulations and
the channel check beside the top's sign-off, and the checks that read
the sign-off's outputs as soon as it ended. They passed with the README's
figures:

.. code-block:: text

   FOUR-STATE PASS (RTL and synthesized netlists of both levels)
   scan shift cfe_group: 8 of 8 chains deliver their pattern, 0 nets with several drivers
   scan shift noyon_cfe: 39 of 39 chains deliver their pattern, 0 nets with several drivers
   restart noyon_cfe on build/noyon_cfe/final.v build/cfe_group/final.v: 12 of 12 runs pass
   restart latency 5.13 to 5.94 in 16 restarts against 10 sample clocks
   PASS channel u_group0 to u_group1: 49.92 um (at most 50.0)

The checks that read the sign-off's outputs, run by hand after it, the
four corners of flat timing side by side:

.. code-block:: text

   flat timing func slow: 0 misses, setup core_clk 0.097 ns
   flat timing func fast: 0 misses, hold core_clk 0.021 ns
   flat timing shift slow: 0 misses, recovery at least 21.704 ns, removal at least 0.646 ns
   flat timing shift fast: 0 misses, removal core_clk top 0.136 ns
   FAIL core_clk skew in u_group0              0.563 ns (at most 0.50)
   FAIL core_clk skew across levels            1.247 ns (at most 0.80)
   FAIL smp_clk0 skew                          0.518 ns (at most 0.50)
   FAIL smp_clk1 skew                          0.540 ns (at most 0.50)
   PASS smp_clk2 skew                          0.483 ns (at most 0.50)
   PASS smp_clk3 skew                          0.495 ns (at most 0.50)
   core_clk insertion 4.407, smp_clk0 to smp_clk3 2.337 to 2.599, cfg_clk 0.997
   PASS ir drop sum VDD: 0.195 % (at most 3.0 %)
   PASS ir drop sum VSS: 0.187 % (at most 3.0 %)
   handoff readback: 0 misses (every mode and corner within 0.001 ns of noyon_cfe_signoff_15)

Clock skew misses as listed in ``signoff/pending``, with the figures of
the earlier release builds. Every other figure equals the README's.
The ``func`` mode of the skew check is shown. The recipe's own checks
step, which runs the same targets again, was still running when the
release was tagged, so ``make signoff`` itself had not returned; its
result is expected to be a failure of the checks step on clock skew
alone, as in release build 2.
