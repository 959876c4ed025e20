Partition fixes in the placement, clock tree and route stages
==============================================================

The last full sign-off of the routed partition failed on setup and on the
electrical limits. The ECO stage on the routed database closed setup, but
its full reroute left the ``B_DOUT`` loads higher and one antenna net over
its ratio. Its repairs were therefore moved into the partition's own
stages, and the partition was rebuilt from synthesis with
``make views-cfe_group gds-cfe_group`` on 6 threads.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.037 ns (at least 0), hit_queue.storage[0].row_data[49]$_DFF_PN0_/Q to hit_queue.empty$_DFF_PN1_/D; 58 of 14011 endpoints miss
   fail slew/func/slow_1p08V_125C: 3 pins over; worst filtered_line.memory.macro/A_DIN[7] 1.129 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst filtered_line.memory.macro/B_DOUT[30] 86.2 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_capture.pedestal_clk/X 16 (at most 8)
   fail port_buffers: 84 ports meet logic with no buffer or pad between: hit_data[0], hit_data[10], ...

Diagnosis
---------

The failing setup paths ran through chains of ``sg13g2_buf_1`` fanout
buffers that repair_design had built at placement. After the tree the
stage read -2.743 ns of setup with a TNS of -4,782 ns, and its repair
ended at -0.829 ns.

The filtered delay line's read data flops had been placed by their fanout,
up to 380 um from the ``B_DOUT`` pins, and half of those nets ran through
a wire buffer first. The read data is registered at the pins with no logic
between, so the flops belong at the pins.

The slew misses were at ``A_DIN`` pins driven by hold delay cells
(``sg13g2_dlygate4sd3_1``) about 200 um south of the pin. The clock tree
stage read no slew miss there on its estimated wires.

The clock tree builder let the first buffer below each of the two clock
gates with 84 sinks drive all 16 leaf buffers.

The port buffer check reads each port that switches. The outputs were
driven by their flops directly, and single-load inputs went straight to a
register.

Fix
---

Each change is switched on by a variable that only ``flow/cfe_group.mk``
sets, so the top's stages run as before.

==========================  =================================  ================================================
stage                       variable                           change
==========================  =================================  ================================================
place                       ``PLACE_MACRO_CAPTURE``            after global placement, each register whose
                                                               ``D`` is driven by a macro pin matching
                                                               ``B_DOUT*`` moves to that pin's row, just
                                                               outside the halo; the scan chains are stitched
                                                               afterwards
place                       ``PORT_BUFFER``                    ``buffer_ports -inputs -outputs`` with
                                                               ``sg13g2_buf_2``, while the test controls' case
                                                               analysis is off
place, cts                  ``REPAIR_DONT_USE``                ``sg13g2_buf_1`` is left out of repair
cts                         ``SETUP_MARGIN``                   0.3 ns in place of 0
cts                         ``CTS_SPLIT_FANOUT``               a tree buffer over 8 loads gets twins on its
                                                               input net, each taking a share of the loads
                                                               sorted by x
cts                         ``MACRO_INPUT_BUFFER_DISTANCE``    after hold repair, a macro input whose driver
                                                               is over 100 um away gets an ``sg13g2_buf_4``
                                                               beside the pin
route                       ``ROUTE_REPAIR_MARGINS``           repair_design at global route with 20% slew and
                                                               capacitance margins
route                       ``ANTENNA_LAST_MARGIN``            if check_antennas still finds a net after the
                                                               three rounds, one more diode round at a 60%
                                                               margin, then detailed route
==========================  =================================  ================================================

.. code-block:: text

   placed 64 macro read data registers at their pins
   [INFO RSZ-0027] Inserted 149 sg13g2_buf_2 input buffers.
   [INFO RSZ-0028] Inserted 71 sg13g2_buf_2 output buffers.
   clkbuf_0_registers.transfer_clk: 16 loads split over 2 buffers
   clkbuf_0_capture.pedestal_clk: 16 loads split over 2 buffers
   104 macro inputs buffered at their pins

After legalization the capture registers lie within 56 um of their pins
(origin to pin). The clock tree stage was run first with a setup margin of
0 and ended at +0.040 ns at the slow corner. With 0.3 its repair stopped
at +0.145 ns (RSZ-0062) on a synchronizer's bounded crossing path, and the
stage ended at +0.155 ns.

The first routed build had one capacitance miss on the extracted wires at
the slow corner, ``registers.data_reg[13]$_DFF_PN0_/Q`` at 0.31 pF
against 0.30, on a net to eight register flops that read under the limit
at global route. A second build, which replaced it, added the margins to
the repair at global route. Its repair at global route then found four
capacitance misses and buffered them.

Results
-------

The first column is the build that the last full sign-off read, the second
is this build. Stage figures come from the stage logs (slow corner, with
estimated wires up to global route and nominal extraction after detailed
route). Sign-off figures come from
``signoff run signoff/cfe_group.toml --only slack,electrical,routing,antenna``.

==============================================  ===============  ===============
figure                                          before           after
==============================================  ===============  ===============
place, worst setup (ideal clocks), ns           -2.467           -0.374
place, setup TNS, ns                            -3,937.0         -8.9
cts, after the tree before repair, ns           -2.743           -1.163
cts, after the tree before repair, TNS, ns      -4,782.1         -69.6
cts, slow setup / fast hold, ns                 -0.829 / 0.043   0.155 / 0.042
cts, hold buffers                               850              861
global route, setup, ns                         -1.315           -0.054
route, slow setup / fast hold, ns               -0.840 / -0.022  0.312 / 0.029
route, electrical misses (diodes counted)       8                2
route, router violations / antenna nets         0 / 0            0 / 0
wire length, um                                 1,984,791        1,999,627
vias                                            235,496          236,712
cell area, um2                                  912,950          923,404
route stage, s                                  1,074            1,095
sign-off, setup func slow, ns                   -1.037           0.162
sign-off, setup shift slow, ns                  0.660            0.835
sign-off, hold func slow / fast, ns             0.106 / 0.012    0.196 / 0.049
sign-off, electrical                            fail (19 items)  pass
sign-off, antenna / routing                     pass / pass      pass / pass
==============================================  ===============  ===============

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 31 s
   PASS  electrical   19 of 19 items passed, 63 s
   PASS  slack        39 of 39 items passed, 64 s
   PASS  routing      6 of 6 items passed, 153 s

The two route-stage fanout misses count antenna diodes
(``accepted_time[0]$_DFFE_PN0P_/Q`` and ``fanout5728/X``, 13 pins each),
and sign-off reads four loads on each. The largest load at the slow
corner is now 263.9 fF on ``accepted_time[12]$_DFFE_PN0P_/Q`` against
300 fF, and the ``B_DOUT`` nets read 7 to 14 fF in the stage's own
extraction. No antenna round beyond the usual three was needed, so the
last-margin round did not run.

Open
----

Only the slack, electrical, routing and antenna checks ran on this build.
The full sign-off, with drc, lvs, power and ir, has still to run on it.
Fast hold is 0.049 ns at ``adc_data[6]`` into ``capture.adc_reg[6]``,
an input now behind its port buffer, which leaves little room. The clock tree stage's
setup repair stops at +0.145 ns on the write pointer synchronizer's
bounded path with the 0.3 ns margin (RSZ-0062). The ECO stage is no longer
needed for these misses.
