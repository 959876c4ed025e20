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

=========  ==========  ==========
stage      build 3     build 4
=========  ==========  ==========
synth      not read    92 s
place      206 s       359 s
cts        364 s       697 s
=========  ==========  ==========

Global route reads as in build 3, -0.527 ns before repair and -0.545 ns
after it, with hold +0.016 ns. Detailed routing was running at 12:28
UTC.
