Release build 5: the repaired merge, commands and clustering rate, with pin timing at the inputs
================================================================================================

The build ran in a clean clone with an empty build folder on a machine of
the speed of release build 3. The partition was built and signed off from
commit 3299068, whose partition inputs equal those of 9842ad6, and the
top from commit 1d814b3, which adds the repairs of the merge (review rows
B2 and B3), of the stop and restart commands (B4) and of the clustering
rate (R15). The repairs of the frame size and of the frame descriptors
(B5 and B6, commit c537f3c) came after the top's layout had started, so
this layout does not hold them. The steps of ``make signoff`` ran one by
one in that clone: ``make handoff-cfe_group``, ``make signoff-cfe_group
SIGNOFF_ARGS=--record`` beside the first steps of the RTL work, then
``make handoff``, ``make signoff-noyon_cfe SIGNOFF_ARGS=--record`` and
the own checks.

Partition, run cfe_group_signoff_10
-----------------------------------

The partition reached its views in 17 minutes on 6 threads (place 29 s,
cts 119 s, route 805 s) and its sign-off took 22 minutes. Every recorded
figure equals that of cfe_group_signoff_9.

.. code-block:: text

   figures: ... synth_cells=23142 ... power_mw=64.515 period_ns=7.5 setup_slack_ns=0.62931 hold_slack_ns=0.060838 ...
   SIGNOFF PASS cfe_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Inputs timed at the pin, trial run noyon_cfe_route_pin_1
--------------------------------------------------------

The ADC and downlink inputs now count from their clock at the pin with a
minimum of 0 ns, so hold at the capture registers must cover the whole
clock insertion behind the pin. On the RTL of 9842ad6 with only that
change, the top's tree stage inserted 3,075 hold buffers (1,467 in the
earlier top run), ended with hold +0.039 ns at the fast corner and setup
-0.320 ns at the slow corner, and global routing had no overflow, with
setup -0.331 ns after repair. The trial was stopped there.

Top, runs noyon_cfe_route_9 and noyon_cfe_eco_16
-------------------------------------------------

=============  ============
stage          time
=============  ============
synth          49 s
place          233 s
cts            359 s
route          5,870 s
eco_extract    40 s
eco_shift      397 s
eco            349 s
=============  ============

The top has 37,437 cells after synthesis (36,856 in release build 4). The
placed slack is -0.267 ns, on one path of the cluster unit
(``u_cluster.joined_found`` to ``u_cluster.target``), and every other
group is above +0.30 ns. The tree stage inserted 3,002 hold buffers and
ended at setup -0.926 ns, on the uplink path from ``up_ready`` through
two hold delay cells to ``up_data[26]``. Global routing had no overflow,
and its repair left -1.564 ns on ``u_cluster.target[23]``. Detailed
routing ended with 0 violations after 48 minutes. The routed extraction
read:

.. code-block:: text

   slow  setup   -1.193 ns  hold    0.006 ns
   fast  setup    1.345 ns  hold   -0.075 ns
   u_cluster.target[23]$_DFFE_PN0P_/D        -1.193 (VIOLATED)
   u_cluster.force_oldest[14]$_DFF_PN0_/D    -0.478 (VIOLATED)

The worst path runs through a ``sg13g2_nand4_1`` that drives 0.109 pF
with a 1.95 ns slew (1.653 ns of delay), in the selection of the oldest
joined cluster, whose cells the placement spread over about 550 by
210 um. The ECO took out the two hold delay cells on paths that missed
setup, resized 24 cells up and added 22 buffers, and then read setup
+0.021 ns on its changed nets:

.. code-block:: text

   0*  -1.193 ... u_cluster.target\[23\]$_DFFE_PN0P_/D
   final  0.021 ... up_data\[19\]$_DFFE_PN0P_/D
   eco: 515 cells added, 21 resized, 0 other cells moved
   worst slack max 0.023
   worst slack min 0.080

Its router session (``eco_route_1``, 2,996 s, with two passes of antenna
repair) ended with 0 violations, ``u_cluster.other_newest[8]`` was routed
again alone, and the notch stage found 0 notches. The flow's own
extraction of the routed ECO read:

.. code-block:: text

   slow  setup   -0.011 ns  hold    0.073 ns
   fast  setup    1.375 ns  hold    0.035 ns
   u_cluster.store_value[66]$_DFFE_PN0P_/D   -0.011 (VIOLATED)
   up_data[19]$_DFFE_PN0P_/D                  0.001 (MET)

The flow's extraction reads the top about 0.15 ns worse than the
sign-off's in release build 4 (+0.046 ns against +0.192 ns).

Own checks
----------

The checks that need only netlists ran by hand as their make targets in
the same clone, beside the top's views and its sign-off, and passed:

.. code-block:: text

   FOUR-STATE PASS (RTL and synthesized netlists of both levels)
   scan shift noyon_cfe: 39 of 39 chains deliver their pattern, 0 nets with several drivers
   restart noyon_cfe on build/noyon_cfe/final.v build/cfe_group/final.v: 12 of 12 runs pass
   restart latency 5.13 to 5.79 and 5.43 to 5.94 in 8 restarts each against 10 sample clocks
   resets noyon_cfe on build/noyon_cfe/final.v build/cfe_group/final.v: 2 of 2 runs pass
   channel width: 0 misses (49.92 um at most 50.0)

These netlists hold the repairs of B2 to B4 and R15, and not those of B5
and B6.

The picture ``runs/noyon_cfe_layout_build5.png`` was drawn from the
top's GDS of this build by ``flow/gds_image.py`` with the settings of
``make pictures``. The partition's layout is that of release build 4.

Sign-off of the top, run noyon_cfe_signoff_16
---------------------------------------------

The top's sign-off ran with ``--record`` from 07:04 UTC at the machine's
default cores, and took 3,252 s, most of it in DRC. Every check passed
but the clock check:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 367 s
   PASS  lvs          12 of 12 items passed, 1090 s
   PASS  drc          3 of 3 items passed, 3252 s
   figures: ... synth_cells=37430 ... power_mw=292.65 period_ns=7.5 setup_slack_ns=0.1412 hold_slack_ns=0.070357 ...
   SIGNOFF FAIL noyon_cfe (not signed off): 28 passed; failed: clocks; not applicable: lock, frozen, rebuilt, faults, record
   FAIL  clocks       38 of 40 items passed, 1100 s
           fail slew/func/typ_1p20V_25C: 242.38 ps (at most 150), u_cluster.added_coarse[11]$_DFF_P_/CLK; 16 of 8540 pins over
           fail slew/shift/typ_1p20V_25C: 242.38 ps (at most 150), u_cluster.added_coarse[11]$_DFF_P_/CLK; 16 of 8540 pins over

The worst pin sits on the leaf net ``clknet_3_1_1_u_cluster.added_clk``,
whose ``sg13g2_buf_8`` at 1522, 2226 um drives 9 flops placed from x =
854 to 1522 um. The tree stage left that leaf of the cluster unit's
gated clock whole. No ECO was run for it in this build, and the item
stands in ``signoff/pending``. The run wrote its figures into its clone's
``runs/signoff.csv``, which was not copied, so that file still holds the
figures of release 1.0. The mutant check of this run found the
survivors 7 (sample FIFO empty flag), 32 (cluster unit, tower-state join
term) and 110 (group time counter without reset) on the bench of commit
1d814b3, which had none of the later spikes checks.

Checks that read the sign-off's extraction
------------------------------------------

Flat timing ran by hand, two corners at a time beside the sign-off's
DRC, and clock skew after it:

.. code-block:: text

   flat timing func slow: 1 misses, setup core_clk -0.011 ns
   flat timing func fast: 1 misses, hold core_clk -0.024 ns
   flat timing shift slow: 0 misses
   flat timing shift fast: 1 misses, hold core_clk -0.024 ns
   hold smp_clk0 to smp_clk3 +0.079 ns, cfg_clk +0.115 ns (fast, inputs timed at the pin)
   FAIL core_clk skew across levels            1.223 ns (at most 0.80)
   FAIL core_clk skew in u_group0              0.563 ns (at most 0.50)
   FAIL smp_clk0 skew                          0.540 ns (at most 0.50)
   FAIL smp_clk2 skew                          0.521 ns (at most 0.50)
   PASS core_clk insertion                     4.417 ns (at most 5.10)
   PASS cfg_clk insertion                      1.494 ns (at most 2.70)

The IR share and the hand-off read-back were not run on this build.
