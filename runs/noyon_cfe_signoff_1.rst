Top sign-off run 1
==================

The first full ``signoff run`` of the top, from commit 458d02c, on the
layout of run noyon_cfe_route_2 and the partition views of the passing
layout, with its output in ``build/signoff/noyon_cfe``. The run was made
from a clean checkout of that commit, beside the repository, so its lock
check reads N/A there; ``signoff lock`` passes in the repository itself.

Results
-------

Passed: design, placement, antenna, structure, crossings, grid,
parasitics, corners, routing, power, bench (958.9 MS/s), constrained,
exceptions, sdc, coverage, macros, ir, gate-level simulation and
mutants. Equivalence, RTL and LVS passed every item of their own, and
failed only because ``signoff/pending`` still held rows for them, which
are now removed.

Misses, listed in ``signoff/pending``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -2.6459 ns, u_cluster.opened_before[280] to u_cluster.target[16]; 543 of 17732 endpoints miss
   fail recovery/func/slow_1p08V_125C: -0.42899 ns, core_reset_sync.stage2_reg to frame_drops[12]/RESET_B; 56 of 2252 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.022559 ns, u_group2/hit_data[22] to input_path[2].queue.rows[99]; 4 of 17674 endpoints miss
   fail slew/func/slow_1p08V_125C: 35 pins over; worst input_path[3].queue.storage[5].row_gate.gate_cell/GATE 3.713 ns (at most 2.507)
   fail capacitance/func/slow_1p08V_125C: 46 pins over; worst input_path[2].prefetch.in_wm[4]/Q 444.7 fF (at most 300)
   fail port_buffers: 498 ports meet logic with no buffer or pad between
   fail slew/func/typ_1p20V_25C (clocks): 286.39 ps (at most 150), slice_drops[3]/CLK; 4 of 8466 pins over
   fail cells: 36341 cells (at most 36000), buffers and ties aside; 24000 planned

The worst setup path runs from the clustering's allocation order through
the choice of the target, the path that the RTL change at 36a3d03 moved
into a cycle of its own: at placement it met timing, and the routed
wires in the crowded middle of the top region took it to -2.6 ns. No
ECO stage was run.

The own scripts then read the run's netlists and extraction together
with the partition's (``make flat-timing``, ``make clock-skew``). Their
first flat reading counted every port budget from the ideal clock edge
(hold of -3.6 ns at the scan and ADC ports); with that fixed, flat
timing reads -2.743 ns setup and -0.079 ns hold on core_clk, -0.028 ns
hold on the sample clocks and -0.863 ns recovery of the core reset in
u_group0. Clock skew across the levels is 1.683 ns against 0.8 ns.

Not finished when this record was written: drc, levels, goals and
record. Of the DRC, the kit's main rules (front end, back end, wells,
about 11 minutes each) and four of the six groups of extra rules had
written their marker databases with no marker; two groups of extra rules
had run for about 50 and 60 minutes and were still running.
