noyon_cfe_eco_11: reset port margin in the shift ECO
=====================================================

Flat timing of the release layout (noyon_cfe_signoff_10 with
cfe_group_signoff_6) missed one check: removal at the fast corner in scan
shift at both stages of the core reset synchronizer, -0.033 ns, where the
top's own sign-off read +0.084 ns. The reset port's budget counts from the
mean clock arrival at the registers. The top alone takes that mean over
its own registers, and the flat view over the partitions' registers too,
which the tree reaches earlier (1.461 ns at the fast corner). The
synchronizer is clocked at 1.804 ns.

.. code-block:: text

   core_rst_n (in)                              1.606 ^
   max_length11400/X (sg13g2_buf_16)            1.709 ^
   core_reset_sync.stage2_reg/RESET_B           1.743 ^
   clock network delay (propagated)             1.804
   library removal time                        -0.078
   slack (VIOLATED)                            -0.033

The shift session of the ECO (``flow/eco_shift.tcl``) now gives the pins
that a reset port drives a removal and hold margin of 0.20 ns at the fast
corner (``ECO_SHIFT_RESET_MARGIN`` in ``flow/eco.mk``): the level's
0.05 ns and the 0.117 ns gap, rounded up. A pin under it gets a
``sg13g2_dlygate4sd1_1`` between the port's net and the pin.

The ECO ran with commit d907058 on the databases of noyon_cfe_route_5 in
a scratch clone at 4 threads. The shift session found five pins under
the margin and put three delay cells in:

.. code-block:: text

   eco: removal 0.100 ns at core_reset_sync.stage2_reg$_DFF_PN0_/RESET_B, under the reset ports' margin of 0.20 ns
   eco: removal 0.148 ns at u_config.reset_sync.stage2_reg$_DFF_PN0_/RESET_B, under the reset ports' margin of 0.20 ns
   eco: removal 0.115 ns at u_config.write_fifo.read_peer_sync.stage1_reg$_DFF_PN0_/D, under the reset ports' margin of 0.20 ns
   eco: delay cell eco_shift_delay_0 on net11400 for 2 reset loads
   eco: 0 pins driven by reset ports under 0.20 ns of removal or hold slack after the delay cells

The router ended with no violations in one session (2,209 s at 4
threads) and no net with an open extraction. Flat timing
(``scripts/flat_timing.tcl``) then read this layout with the flow's own
extraction of the top (``eco_end_*.spef``) and the partition of
cfe_group_signoff_6:

==========================================  =====================  ===============
flat timing                                 noyon_cfe_signoff_10   noyon_cfe_eco_11
==========================================  =====================  ===============
removal core_clk top, shift, fast           -0.033                 +0.136
removal core_clk top, shift, slow                                  +0.722
setup core_clk, func, slow                  +0.143                 +0.112
hold core_clk, func, fast                   +0.021                 +0.021
misses over both modes and corners          1                      0
==========================================  =====================  ===============

The figures of noyon_cfe_eco_11 come from the flow's extraction, not the
sign-off's, and no sign-off ran on this layout. The release build at
commit d907058 repeats the ECO at 8 threads from its own route.
