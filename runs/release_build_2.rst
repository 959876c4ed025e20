Release build 2: make signoff from a clean clone of d907058
==========================================================

Commit d907058 adds the reset port margin to the ECO's shift session
(``runs/noyon_cfe_eco_11.rst``). ``make signoff SIGNOFF_ARGS=--record``
ran on it in a fresh clone with an empty build folder, the partition at
6 threads and the top at 8, from 23:49 to 04:08 UTC.

Partition, run cfe_group_signoff_7
----------------------------------

The partition built in 16 minutes (placement 28 s, tree 126 s, route
742 s) and its sign-off ends SIGNOFF PASS with 28 checks passed. Every
recorded figure equals that of cfe_group_signoff_6 (setup +0.629 ns,
hold +0.061 ns, 64.51 mW).

Top, runs noyon_cfe_route_6 and noyon_cfe_eco_12
------------------------------------------------

Synthesis gives 36,856 cells. The route stage took 4,130 s, and its
database is byte for byte that of run noyon_cfe_route_5, so the stages
up to routing read as in release build 1 (placement +0.121 ns, tree
-0.320 ns, routed -0.255 ns). The ECO put the same five reset pins under
its new margin as run noyon_cfe_eco_11 and wrote the same placed
database (``eco_placed.odb`` equal byte for byte):

.. code-block:: text

   eco_shift   269 s  190 cells added, 3 resized; 3 delay cells for the reset ports
   eco         276 s  520 cells added, 23 resized, 1,493 nets changed, 783 wires taken off
   eco_route  1394 s  one router session, 0 violations
   slow  setup    0.046 ns  hold    0.219 ns
   fast  setup    1.419 ns  hold    0.040 ns

Sign-off of the top, run noyon_cfe_signoff_11
---------------------------------------------

.. code-block:: text

   FAIL  routing      4 of 5 items passed, 966 s
         fail rules/Metal_Spacing/TopMetal1: 1 in build/signoff/noyon_cfe/routing/violations.txt: u_cluster.other_newest[8] at 1366.120 2051.000 um
   FAIL  drc          3 of 4 items passed, 2922 s
         fail rule/TM1.b: 2 of '5.22. TM1.b: Min. TopMetal1 space or notch: 1.64 um.' at (1367.01, 2051.00) in noyon_cfe, (1365.24, 2051.00) in noyon_cfe
   figures: ... setup_slack_ns=0.20733 hold_slack_ns=0.065675 ... power_mw=291.77
   SIGNOFF FAIL noyon_cfe (not signed off): 27 passed; failed: routing, drc

Every timing, electrical, LVS and power check passed: setup +0.207 ns,
hold +0.066 ns, shift setup +3.770 ns, shift removal at the fast corner
+0.225 ns, worst rail 0.118%.

Cause. The ECO routed ``u_cluster.other_newest[8]`` again with a dip
between x = 1,366 and 1,402 um, and left two ``TopVia2`` cuts on one
TopMetal1 segment 2 um apart, at y = 2,050 and 2,052 um. Their TopMetal1
landing pads are 1.9 um wide and stand 0.1 um apart, wider than the
1.64 um wire between them, so the pads form two notches of 0.1 um under
the 1.64 um rule. The router's own check ended with no violation; the
sign-off's routing check and the kit's deck both flag it.

Fix. Routing the net again alone after the router session (commit
b09d093) gave it the same wires. A stage after the ECO now fills each
such notch with a patch of the net's own metal (commit c65c372). It ran
with the stages after it in a copy of this build folder
(``runs/noyon_cfe_eco_13.rst``), and the top's sign-off on that layout
is run noyon_cfe_signoff_12.

Own checks
----------

``make checks`` ran after the sign-off on the layouts of noyon_cfe_eco_12
and cfe_group_signoff_7, every check to its end (``-k``). It failed on
clock skew alone.

.. code-block:: text

   four-state-sim    RTL and synthesised netlists of both levels: 0 unknown
   scan-shift-sim    8 of 8 partition chains, 39 of 39 top chains
   restart-sim       top 12 of 12 runs on the RTL and on the netlists, latency 5.13 to 5.94 sample clocks
   reset-sim         2 of 2 runs at each level on the RTL and on the netlists
   flat-timing       0 misses in both modes at both corners; removal core_clk top +0.136 ns (shift, fast)
   clock-skew        core_clk 0.563 ns in each partition, 1.247 ns across the levels, insertion 4.407 ns
                     smp_clk0 to smp_clk3 0.518, 0.540, 0.483, 0.495 ns (7 misses in each mode)
   ir-share          0.195% (VDD) and 0.187% (VSS) for both levels together, against 3%
   channel-width     49.92 um between each pair of partitions
   handoff-check     func and shift, slow and fast, setup and hold: within 0.001 ns of noyon_cfe_signoff_11

The flat removal at the core reset synchronizer, -0.033 ns in release
build 1, now reads +0.136 ns.
