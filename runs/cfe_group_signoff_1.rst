Partition sign-off, first full run
==================================

The first full ``signoff run signoff/cfe_group.toml`` ran on the partition
built at commit 3e1628f (``make views-cfe_group gds-cfe_group``), whose
partition RTL is unchanged since. It took about 21 minutes, most of it in
DRC.

.. code-block:: text

   FAIL  electrical   0 of 19 items passed, 334 s
         fail capacitance/func/slow_1p08V_125C: 5 pins over; worst filtered_line.memory.macro/B_DOUT[30] 86.2 fF (at most 64)
         fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_capture.pedestal_clk/X 16 (at most 8)
   FAIL  slack        38 of 39 items passed, 336 s
         fail setup/func/slow_1p08V_125C: -1.037 ns (at least 0), hit_queue.storage[0].row_data[49]$_DFF_PN0_/Q to hit_queue.empty$_DFF_PN1_/D; 58 of 14011 endpoints miss
   PASS  lvs          10 of 10 items passed, 440 s
   PASS  drc          3 of 3 items passed, 1241 s
   SIGNOFF FAIL cfe_group (not signed off): 27 passed; failed: slack, electrical, record

Every other check passed: lock, design, size, structure, antenna, equiv,
placement, grid, bench, coverage, crossings, macros, parasitics, corners,
routing, lvs, exceptions, constrained, clocks, sdc, gatesim, rtl, power,
mutants, ir, drc and goals. ``record`` fails because ``runs/signoff.csv``
had no row yet.

Diagnosis
---------

The setup misses run through chains of ``sg13g2_buf_1`` fanout buffers
that repair_design built (0.35 to 0.47 ns each, about 2.5 ns on the worst
path) and through a hold delay cell. The macro read pins drive wires to
capture flops that the placer put far from the pins, and the two clock-gate
outputs drive 16 leaf buffers each.

Figures
-------

=====================================  ==============
figure                                 value
=====================================  ==============
setup slack, func, slow / fast         -1.037 / 2.462 ns
setup slack, shift, slow               0.660 ns
hold slack, fast                       0.012 ns
clock skew, core_clk                   0.375 ns
mean clock arrival core_clk / smp_clk  1.85 / 1.23 ns at slow
power (workload run)                   64.6 mW
static IR drop                         0.09% (1.1 mV)
placed cells / synthesized cells       33,933 / 23,142
core, die                              819.36 x 1640.52, 839.52 x 1663.20 um
coverage, lines / branches             99.7% / 99.5%
mutants, all / control                 96.7% / 90.0%
=====================================  ==============

Next
----

The ECO stage (cfe_group_eco_route.rst) and the placement and clock-tree
changes that follow it address the setup and electrical misses.
