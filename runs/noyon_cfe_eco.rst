Top ECO on the routed database
==============================

Run noyon_cfe_signoff_2 left the routed top with setup at -2.646 ns,
recovery at -0.429 ns, hold at -0.023 ns, 35 slew and 46 capacitance
pins, 498 ports without a buffer and 4 register clock pins over the
clock slew limit. The worst setup paths run through single-drive gates
on long wires in the crowded middle of the top region:

.. code-block:: text

   u_cluster.opened_before[280]$_DFFE_PN0P_/Q  196.98 fF  1.081 ns
   _33210_/Y (sg13g2_inv_1)                     194.63 fF  1.464 ns
   _48805_/Y (sg13g2_nand3_1)                   217.38 fF  2.586 ns
   _48806_/Y (sg13g2_nor4_1)                     44.38 fF  2.116 ns

The recovery misses come from the scan bypass mux of the core reset,
which drives 457 fF, and a tree of ``sg13g2_buf_2`` behind it. The clock
slew misses are on ``clknet_3_6_2_u_merge.slice_clk``, one leaf buffer
whose four registers lie 1,661 um apart.

The stage
---------

``flow/eco.tcl`` (``make eco-noyon_cfe``) reads ``route.odb``, extracts
it and scales the extraction by 1.12 and 0.786 for the slow and fast
corners. It then puts a ``sg13g2_buf_4`` at every port and runs
repair_design, setup repair with a 0.1 ns margin and hold repair with
the flow's 0.05 ns. Each leaf clock net whose registers span more than
400 um gets a twin of its buffer on the same input net, which takes the
farther half of the registers. New and resized cells are legalized with
the others locked, and the design is routed again.

Runs
----

A trial on the route stage's nominal extraction, with the changed nets
estimated from their global routes, stopped in repair_design with
RSZ-0074 on a net that buffer_ports had split. With Steiner estimates
for the changed nets, repair took setup from -1.893 to -0.152 ns and
hold from -0.072 to +0.050 ns in the stage's session. That trial ended
before routing, because its script was edited while it ran.

Run 1 stopped after repair on a bracket error in the clock twin code
(fixed in 3e47435).

Run 2 (7,708 s on 6 threads) removed every signal and clock wire,
because the partition's ECO had shown that the router stops on patches
that it cannot read back (DRT-1010) and on pins without access
(DRT-1231) when only the changed nets are routed again
(``cfe_group_eco_route.rst``).

.. code-block:: text

   [INFO RSZ-0027] Inserted 434 sg13g2_buf_4 input buffers.
   [INFO RSZ-0028] Inserted 72 sg13g2_buf_4 output buffers.
   [INFO RSZ-0038] Inserted 73 buffers in 133 nets.
   [INFO RSZ-0051] Resized 215 instances: 215 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 19 hold buffers.
   eco: 916 cells added, 222 resized, 57054 wires taken off
   eco: router violations 0

123 leaf clock nets got a twin. The router ended with no violation, and
three antenna rounds (59, 4 and 2 nets) left no antenna net.

=====================================  ==============  ===============  ==============
scaled extraction, stage's session     before          after repair     after routing
=====================================  ==============  ===============  ==============
slow setup, ns                         -2.756          -0.522           -4.487
setup TNS, ns                          -337.5          -9.8             -1,685.7
fast hold, ns                          -0.053          +0.009           +0.015
pins over the slew limit               35                               678
pins over the capacitance limit        48                               384
=====================================  ==============  ===============  ==============

Diagnosis
---------

The repair worked on the old wires, but the new route did not follow
them. The stage's fresh global route sent some unchanged nets on long
detours, and the router followed those guides. For example, the net of
``u_cluster.other_newest[18]``, whose pins lie within 490 um of each
other, now runs out to (2408, 2463) um. Its capacitance at the slow
corner rose from 88 fF to 919 fF, and the flop's output slew from
under 1 ns to 5.8 ns. The total wire length grew by only 2%
(6,874,092 um to 7,004,206 um), so a few long nets carry the loss.

Run 3 made the extraction in a session of its own and, after the same
repairs, took off only the wires of the 1,752 nets whose pins changed or
moved. Repair read the same figures as in run 2. The router's pin access
found an access point for every pin, but its first pass stopped at 20%:

.. code-block:: text

   [ERROR DRT-1231] Pin u_merge.head_wm\[10\]$_DFFE_PN0P_/SCD does not have access point

This is the stop that the partition's ECO met (``cfe_group_eco_route.rst``).
Run 3 used a copy of the flow scripts with these two changes, which are
not committed.

Outcome
-------

The database of run 2 was not kept. The top's level settings leave the
stage off (``ECO = 0``), so ``final.odb`` is the route again, the layout
of run noyon_cfe_signoff_2. Two ways remain. A new route of every net
needs repair on the estimates of the new global routes, or guides that
keep each unchanged net where it was. A new route of the changed nets
needs the nets at the pins that lose their access taken off too, in
rounds, as the partition's ECO and the kit notes describe.
