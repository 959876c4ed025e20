noyon_cfe_eco_13: the top-metal notch filled
=============================================

Run noyon_cfe_signoff_11 failed its routing check and the kit's TM1.b
rule at one place, where the ECO's router left two ``TopVia2`` cuts of
``u_cluster.other_newest[8]`` 2 um apart on a TopMetal1 wire
(``runs/release_build_2.rst``). Two fixes were run in a copy of that
build folder, on the unchanged databases up to routing: the whole ECO at
commit b09d093, then the new stage at commit c65c372.

Routing the net again alone (commit b09d093). After the router session
the net lost its wires and was routed again with every other net in
place. The router started from 111 violations and ended with none, and
gave the net the same wires and the same two cuts, so this did not
change the layout. The pass stays in the flow, since the layout below
was built with it.

Filling the notch (commit c65c372). A stage after the ECO,
``flow/eco_notches.tcl``, fills each notch that
``flow/top_via_notches.py`` lists with a patch of the net's own metal
over both pads. The script reads the routed DEF and the kit's technology
LEF, and lists two via pads of one net on TopMetal1 or TopMetal2 that
stand less than the layer's spacing apart, are aligned, and are wider
than the layer's wire. The stage fails if the DEF it writes still shows
one. On the layouts it reads:

=====================================  ========================
layout                                 notches listed
=====================================  ========================
noyon_cfe_eco_10 (signed off)          0
noyon_cfe_eco_12 (TM1.b failed)        1, the pair above
after the patch                        0
=====================================  ========================

.. code-block:: text

   top_via_notches: 1 notches between via pads in 55135 nets
   eco_notches: u_cluster.other_newest\[8\] filled on TopMetal1 at 1366.12 2050.0 um
   top_via_notches: 0 notches between via pads in 55135 nets

Without the patch stage in the Makefile of b09d093, the router's output
had been written as ``final.odb``. To avoid running the router session
again for a file name, the three outputs of that session were copied by
hand to ``eco_routed.odb``, ``.def`` and ``.v``, the names that the
recipe of c65c372 writes, and only the new stage and the stages after it
ran. The routed netlist is byte for byte that of noyon_cfe_eco_12.
``make top-via-notches-negative`` shows the script listing a notch on a
small case in ``tests/cases``.

Sign-off, run noyon_cfe_signoff_12
----------------------------------

``make signoff-noyon_cfe SIGNOFF_ARGS=--record`` on the patched layout:

.. code-block:: text

   PASS  routing      5 of 5 items passed, 684 s
   PASS  slack        42 of 42 items passed, 701 s
   PASS  lvs          12 of 12 items passed, 1025 s
   PASS  drc          3 of 3 items passed, 3495 s
   figures: ... power_mw=291.77 period_ns=7.5 setup_slack_ns=0.1917 hold_slack_ns=0.065675 ...
   SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Setup fell from +0.207 to +0.192 ns against noyon_cfe_signoff_11, on the
same endpoint (``u_cluster.tower_slot[97]``), since the patch adds
TopMetal1 to a net of that path. Every other recorded figure is that of
noyon_cfe_signoff_11: hold +0.066 ns, shift setup +3.770 ns, shift
removal +0.225 ns at the fast corner, worst rail 0.118%.

The own checks that read the layout ran on it:

.. code-block:: text

   flat-timing       0 misses; func setup +0.097 ns (slow), hold +0.021 ns (fast); shift removal +0.136 ns (fast)
   clock-skew        core_clk 0.563 ns in each partition, 1.247 ns across the levels, insertion 4.407 ns
                     smp_clk0 to smp_clk3 0.518, 0.540, 0.483, 0.495 ns (7 misses in each mode)
   ir-share          0.195% (VDD) and 0.187% (VSS) for both levels together
   channel-width     49.92 um between each pair of partitions
   handoff-check     func and shift, slow and fast, setup and hold: within 0.001 ns of noyon_cfe_signoff_12

The netlist simulations of the release build (four-state, scan shift,
stop and restart, resets) were not run again, because the routed
netlist is unchanged.
