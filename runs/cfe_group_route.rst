Partition routing
=================

The partition was taken from its clock tree through global route, antenna
repair, detailed route, fill and the views, twice. The first run followed
global route straight with antenna repair and detailed routing. It routed
clean, but the extracted timing and the antenna check after routing showed
misses that the stage had not repaired:

.. code-block:: text

   lanes[1].filter.fraction7[7]$_DFF_PN0_/SCD (sg13g2_sdfrbpq_1)    2.379    2.216   -0.163 (VIOLATED)
   accepted_time[11]$_DFFE_PN0P_/Q           8     14     -6 (VIOLATED)
   [INFO ANT-0002] Found 6 net violations.

Diagnosis
---------

Hold had been repaired after the tree on estimated wires. On the routed
wires the clock arrivals spread further (0.64 ns against 0.54 ns for
``core_clk`` at the slow corner) and the scan paths into neighbouring
registers lost up to 0.21 ns. Antenna repair had only seen the global
routes, and the detailed router moved some long nets onto a single layer.

Fix
---

The route stage now repairs fanout and hold on the global routes, then
routes incrementally, and after detailed routing repeats antenna repair
and detailed routing until check_antennas is clean (at most three rounds).
In the second run that took two rounds (8 nets, then 1).

The two runs were on different partition RTL (the register changes in
progress), so only the structure of the figures compares.

======================================  ===============  ===============
after detailed route, nominal RC        first run        second run
======================================  ===============  ===============
global route overflow                   0                0
router violations                       0                0
antenna nets (check_antennas)           6                0
setup WNS slow / fast, ns               -0.588 / 1.935   -0.990 / 2.320
setup TNS slow, ns                      -16.6            -11.2
hold WNS slow / fast, ns                -0.163 / -0.092  0.053 / 0.010
fanout, slew and capacitance misses     18               8
route stage, s                          702              1,104
======================================  ===============  ===============

Other figures of the second run: 1,991,165 um of signal wire, 237,980
vias, 361 antenna diodes, cell area 918,957 um2 (68% of the core with the
macros). Global route used 61.6% of Metal2, 54.6% of Metal3, 28.9% of
Metal4 and 9.0% of Metal5 after the layer adjustments.

Open
----

Eight electrical misses remain: fanout up to 14 on a few register and
repair-buffer outputs, and the delay-line macros' ``B_DOUT`` pins at up to
0.09 pF against their 0.06 pF limit. The route stage repairs the design
before its hold repair, so the fanout left by hold buffering is not seen
again. Extraction used the kit's nominal rules for both corners, and the
slow and fast views take them 11% up and down, which is an estimate.
