Release build 1: make signoff from a clean clone of 7a49ddc
===========================================================

Commit 7a49ddc carries the top RTL with the ``if``/``else`` at
``rtl/top/cfe_cluster.sv:934`` (see ``runs/four_state_top_rtl.rst``), ECO
margins of 0.25 ns for setup and 0.08 ns for hold, and a ``make
signoff`` that runs the partition's sign-off beside the top's layout.
``make signoff SIGNOFF_ARGS=--record`` ran on it in a fresh clone with an
empty build folder, the partition at 6 threads and the top at 8.

Partition
---------

The partition built in 17 minutes (synthesis 13 s, placement 36 s, tree
143 s, route 814 s, views in three sessions). Its sign-off, run
cfe_group_signoff_6 at 6 cores beside the top's layout, took 20 minutes:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 797 s
   PASS  drc          3 of 3 items passed, 1175 s
   SIGNOFF PASS cfe_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

With ``--record`` it left ``runs/signoff.csv`` unchanged: every figure
equals that of cfe_group_signoff_4 and cfe_group_signoff_5 (setup
+0.629 ns, hold +0.061 ns, 64.51 mW).

Top, run noyon_cfe_route_5
--------------------------

Synthesis gives 36,856 cells (36,863 with buffers), against 36,626 for
the RTL before the rewrite. The stages read:

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - setup, slow
     - hold
   * - placement
     - 180 s
     - +0.121 ns
     - -0.488 ns (before the tree)
   * - tree
     - 295 s
     - -0.320 ns
     - +0.039 ns (fast)
   * - global route, after repair
     - 4,340 s for the
     - -0.545 ns
     - +0.016 ns
   * - detailed route, extraction
     - whole route stage
     - -0.255 ns (TNS -0.930 ns)
     - -0.076 ns (slow), -0.055 ns (fast)

The global route had no overflow and the router ended with 0
violations. The route stage took 72 minutes here, against 186 minutes for
run noyon_cfe_route_4 on the previous machine, and its worst path
started at ``u_cluster.joined_found[15]``, whose weak inverter load
(1.62 ns at a slew of 1.28 ns) the ECO resizes.

ECO, run noyon_cfe_eco_9
------------------------

.. code-block:: text

   eco_shift   278 s  187 cells added, 3 resized; 180 endpoints under 0.05 ns of hold or removal slack before, none after
   eco         292 s  520 cells added, 23 resized, 1,487 nets changed, 780 wires taken off
                      +0.090 ns setup and +0.080 ns hold on Steiner estimates
   eco_route  1471 s  one router session, 0 violations

The flow's extraction after it read setup +0.048 ns (slow), hold
+0.039 ns (fast), and one pin over its limit,
``u_cluster.joined_found[15]/Q`` at 0.31 pF against 0.30 pF.

Sign-off of the top, run noyon_cfe_signoff_9
--------------------------------------------

The full run took 54 minutes. Every check passed but one:

.. code-block:: text

   FAIL  parasitics   0 of 3 items passed, 210 s
         fail slow_1p08V_125C: 1 of 55126 loaded nets have no or partial parasitics (unrouted or open?):
              clknet_4_3_0_u_cluster.slot_storage\[1\].slot_clk
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          12 of 12 items passed, 741 s
   PASS  drc          3 of 3 items passed, 3216 s
   figures: ... setup_slack_ns=0.22282 hold_slack_ns=0.065583 ... power_mw=291.76
   SIGNOFF FAIL noyon_cfe (not signed off): 28 passed; failed: parasitics

Cause. The net is a leaf of the clock tree behind the clock gate of
cluster slot row 1, with six registers and twenty antenna diodes. In
the extraction five diodes (``ANTENNA_2919``, ``2927``, ``3261``,
``3356`` and ``3394``), four of them abutting in one row at
x = 2,614.08 to 2,618.40 um, form a resistor network of their own that
no resistor joins to the driver. The routed DEF joins them to the rest
of the net by a Metal2 wire at x = 2,616.00 um, and LVS passed, so the
layout is connected and the extraction of the database's wire misses
the joint. The route stage's own extraction (``route_slow.spef``) shows
the same island, so it came from the route stage, not from the ECO.

Fix. The ECO now lists every net whose extraction leaves a pin
unreached from its driver (``flow/spef_opens.py``, on the extraction
that the ECO starts from and again on the one after each router round),
takes its wires off and routes it again in the router session, with a
further round while any such net remains (commit eb4321b). On the
extraction of this layout it lists exactly this net, and
``make spef-opens-negative`` shows it on a small case.

ECO again, run noyon_cfe_eco_10
-------------------------------

The ECO and the stages after it ran again at commit eb4321b in a copy
of the same build folder, on the route of run noyon_cfe_route_5, whose
inputs eb4321b leaves unchanged. The shift and functional sessions gave
the same database as run noyon_cfe_eco_9 (``eco_placed.odb`` is byte for
byte equal). The router session took the open net's wires off with the
rest and ended with 0 violations in 1,887 s:

.. code-block:: text

   eco: clknet_4_3_0_u_cluster.slot_storage\[1\].slot_clk routed again for its open extraction
   slow  setup    0.047 ns  hold    0.224 ns
   typ   setup    0.910 ns  hold    0.116 ns
   fast  setup    1.419 ns  hold    0.037 ns
   spef_opens: 0 of 55126 nets with pins unreached from their driver

The LEF abstract equals that of run noyon_cfe_eco_9. The routed netlist
differs in which nets some antenna diodes of the router session sit on.

Sign-off of the top, run noyon_cfe_signoff_10
---------------------------------------------

``make signoff-noyon_cfe SIGNOFF_ARGS=--record`` took 53 minutes:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 228 s
   PASS  slack        42 of 42 items passed, 229 s
   PASS  drc          3 of 3 items passed, 3159 s
   figures: ... setup_slack_ns=0.22177 hold_slack_ns=0.067362 ... power_mw=291.77
   SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Shift setup is +3.770 ns at the slow corner and the worst rail drops
0.118%. ``runs/signoff.csv`` holds its figures.

Own checks
----------

The release build's ``make checks`` on the layout of noyon_cfe_eco_9
stopped at flat timing, the first check that failed, so clock skew, IR
share, channel width and the hand-off read-back did not run there. On
the final layout they ran by name with ``make -k``, the simulations
beside the sign-off and the timing checks after it.

.. code-block:: text

   four-state-sim    RTL and synthesised netlists of both levels: 0 unknown
   scan-shift-sim    8 of 8 partition chains, 39 of 39 top chains
   restart-sim       top 12 of 12 runs on the RTL and on the netlists, latency 5.13 to 5.94 sample clocks
   reset-sim         2 of 2 runs at each level on the RTL and on the netlists
   channel-width     49.92 um between each pair of partitions
   flat-timing       func slow: setup +0.143 ns; func fast: hold +0.021 ns

After the sign-off:

.. code-block:: text

   flat-timing       shift slow: 0 misses; shift fast: removal core_clk top -0.033 ns (1 miss)
   clock-skew        func: core_clk 0.563 ns in each partition, 1.238 ns across the levels, insertion 4.393 ns
                     smp_clk0 to smp_clk3 0.518, 0.540, 0.483, 0.495 ns; cfg_clk insertion 0.997 ns
   ir-share          0.195% (VDD) and 0.187% (VSS) for both levels together, against 3%
   handoff-check     func and shift, slow and fast, setup and hold: within 0.001 ns of noyon_cfe_signoff_10, 0 misses

The same removal miss was read on the layout of noyon_cfe_eco_9, where
the path is:

.. code-block:: text

   Startpoint: core_rst_n (input port clocked by core_clk)
   Endpoint: core_reset_sync.stage2_reg$_DFF_PN0_ (removal check against rising-edge clock core_clk)
                               1.461    1.461   clock network delay (propagated)
                               0.000    1.461 ^ input external delay
        2    0.264    0.162    0.146    1.606 ^ core_rst_n (in)
        3    0.135    0.033    0.103    1.709 ^ max_length11400/X (sg13g2_buf_16)
                               1.804    1.804   clock network delay (propagated)
                                       -0.033   slack (VIOLATED)

The port's input delay counts from the mean clock arrival, which the
flat view takes over the partitions' registers as well, and the
synchronizer is clocked 0.343 ns after that mean. The sign-off, which
takes the mean over the top's own registers, reads +0.084 ns there. No
fix was run: it needs a delay on the synchronizer's reset input, or a
hold margin in the ECO's shift session that covers the difference of
the two means, and a new ECO and sign-off.

Outcome
-------

Both levels end SIGNOFF PASS on the layouts of cfe_group_signoff_6 and
noyon_cfe_eco_10. The four-state simulation of the top RTL and flat
timing of the functional mode, open before this build, now pass. The
removal miss above and the clock skew misses stay open in
``signoff/pending``. ``v1.0`` is not tagged, because the final layout
comes from a rerun of the ECO in the release clone, not from one
``make signoff`` of a clean checkout.
