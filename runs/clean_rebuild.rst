Rebuild from an empty build folder
==================================

The machine that held the databases of the earlier runs was replaced,
so both levels were built again from the committed files into an empty
``build/`` folder, the partition with ``make LEVEL=cfe_group
build/cfe_group/final.gds views`` and then the top with ``make
LEVEL=noyon_cfe build/noyon_cfe/final.gds``. The partition's flow and
RTL are those of commit cd660ba; the top's differ from it in the ECO
stage and in its thread count, now pinned at 8 in its settings, where
run noyon_cfe_route_3 had taken 9 from the command line.

Partition
---------

The partition built in 35 minutes on 6 threads (synthesis 20 s,
placement 75 s, tree 236 s, route 1,623 s, views 3 sessions). Its
route stage read the same figures as run cfe_group_signoff_4, and its
route picture came out byte for byte the same:

.. code-block:: text

   == slack by corner
   slow  setup    0.560 ns  hold    0.207 ns
   fast  setup    2.477 ns  hold    0.041 ns

The full sign-off on it (run cfe_group_signoff_5, ``signoff run
signoff/cfe_group.toml --record -j 4``) took 3,804 s:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2674 s
   PASS  electrical   19 of 19 items passed, 2672 s
   PASS  lvs          10 of 10 items passed, 2444 s
   PASS  drc          3 of 3 items passed, 3644 s
   PASS  mutants      2 of 2 items passed, 3804 s
   SIGNOFF PASS cfe_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure that it records equals the row of cfe_group_signoff_4 in
``runs/signoff.csv`` (setup +0.629307 ns, hold +0.060838 ns, 30,824
placed cells, 64.51 mW, IR drop 0.082%), so ``--record`` left the file
unchanged.

The own checks that need only the partition's netlist or the RTL ran on
it: ``scan_shift_sim.py`` 8 of 8 chains, ``four_state_sim.py`` on the
netlist with no unknown output, ``restart_sim.py`` restart 1 of 1 and
resets 2 of 2 on the netlist, and on the top's RTL restart 12 of 12
(latency 5.13 to 5.94 sample clocks) and resets 2 of 2.

Top
---

The top (run noyon_cfe_route_4) gave the figures of run
noyon_cfe_route_3 to the last digit at every stage, on 8 threads where
that run had 9:

.. code-block:: text

   stage                         figure                        time
   synthesis                                                    106 s
   placement                     setup +0.102 ns                650 s
   tree                          setup -0.792 ns, TNS -7.701,  1,000 s
                                 hold +0.039 ns
   global route                  setup -0.970 ns, TNS -30.934
   repair at global route        setup -0.638 ns, TNS -20.092,
                                 hold +0.019 ns
   routed, flow's extraction     setup -0.804 ns, TNS -18.327, 11,141 s
                                 hold -0.059 ns; 0 router violations

The route stage took 11,141 s against 9,990 s on 9 threads.

ECO on the rebuilt top (run noyon_cfe_eco_6)
--------------------------------------------

The ECO stage then ran as committed at commit d8d83e1: the typical
corner loaded beside the slow and fast ones in every ECO session, and
``repair_design`` added to the shift session for the pins over their
limits in shift.

.. code-block:: text

   == shift mode before the ECO: 277 endpoints under 0.05 ns of hold or removal slack
   == shift mode before the ECO: 14 pins over their slew or load limit
     wire25547/A                             2.51    2.73   -0.22 (VIOLATED)
     u_slice_store.slice_buffer[0].memory.macro/A_DIN[39]    0.38    0.40   -0.02 (VIOLATED)
     place24911/X                            0.60    0.73   -0.13 (VIOLATED)
     input_path[2].prefetch.rows[39]$_DFF_P_/Q    0.30    0.31   -0.01 (VIOLATED)
     ...
   [INFO RSZ-0034] Found 6 slew violations.
   [INFO RSZ-0035] Found 35 fanout violations.
   [INFO RSZ-0036] Found 4 capacitance violations.
   [INFO RSZ-0038] Inserted 61 buffers in 45 nets.
   eco: 322 cells added, 0 resized, 0 other cells moved
   == shift mode after the ECO: 0 endpoints under 0.05 ns of hold or removal slack
   == shift mode after the ECO: 13 pins over their slew or load limit

In shift, ``repair_design`` cleared only the slice buffer's ``A_DIN[39]``
and buffered 35 nets for the fanout limit that the held set had not
caught; the other 13 pins stayed. The functional session after it
ended at setup -0.216 ns (``input_path[3].prefetch.head_gate`` enable,
from ``u_merge.enable[1]`` through a ``nor2_2`` that drives 0.135 pF at
0.88 ns of slew) and hold -0.111 ns (the scan data input of
``input_path[3].queue.rows[309]``, driven by the early-clocked
``u_control.group_sync.q[11]``; hold repair inserted nothing there,
with the path's launch register on the failing setup path).

Its router session routed the changed nets with no violation and no
antenna net left, in 3,178 s on 8 threads, and the flow's extraction of
the result read:

.. code-block:: text

   slow  setup   -1.469 ns  hold   -0.032 ns
   typ   setup    0.945 ns  hold   -0.022 ns
   fast  setup    1.423 ns  hold   -0.044 ns
   u_cluster.target[20]$_DFFE_PN0P_/D                  -1.469
   input_path[3].prefetch.head_gate.gate_cell/GATE     -0.419
   _49012_/A  slew 3.00 ns against 2.51 ns (slow)
   input_path[3].queue.rows[376]$_DFF_P_/D and five more rows  2.57 ns

This layout is not kept: its GDS was built, but no sign-off ran on it.

Two trials on the same routed database told the causes apart, each
through the functional session:

.. code-block:: text

   trial                                              setup     hold    cells  nets
   eco_6 as run (shift repair_design, 3 corners)      -0.216   -0.111    12    691
   A: eco_6's shift result, 2 corners                 -0.216   -0.099    12    691
   B: shift session of f211dc6, 2 corners             +0.106   +0.050    79    678
   C: the ECO as committed at 37aeb84, 3 corners      +0.108   +0.050    79    678

Trial B repeats run noyon_cfe_eco_5 to the digit. The typical corner
changes nothing in setup; ``repair_design`` in the shift session costs
0.322 ns. It was taken out again (commit 37aeb84): the shift session now
lists the pins over their limits and repairs only hold and removal.

Trial C, the flow as it now stands, left the slice buffer's ``A_DIN[39]``
within its limits after the functional repairs, where the typical and
fast corners are loaded, and 6 queue row data inputs at their slew limit
(2.51 ns, slack -0.00); it has not been routed. Each trial took about
10 minutes a session on 3 or 4 threads beside the main run.

The held set of the ECO's ``repair_design`` matched a slew miss, which
is reported at the load pins, against fanout misses, which are reported
at the driver, by pin name, so a net with both could be held. It now
matches them by net. Trial D, the functional session with that change on
trial C's shift result, came out equal to trial C (+0.108 ns, +0.050
ns, 79 cells, 678 nets): the six queue row inputs at their slew limit
hang on nets driven by a partition's output pins, which the ECO holds,
and two prefetch row outputs stay at 0.31 pF against 0.30 pF, for a
reason not found.

Trial C routed
--------------

Trial C's changed nets were routed in a session of its own (6 threads,
about 75 minutes, no router violation, no antenna net left), and the
flow's extraction read:

.. code-block:: text

   slow  setup   -1.469 ns  hold    0.111 ns
   typ   setup    0.945 ns  hold    0.049 ns
   fast  setup    1.421 ns  hold    0.005 ns
   tns max -1.491
   u_cluster.target[20]$_DFFE_PN0P_/D                          -1.469
   input_path[3].prefetch.storage[0].row_gate.gate_cell/GATE   -0.022
   _49008_/Y  slew 2.99 ns against 2.51 ns, 0.153 pF

Hold is met at every corner, and the worst setup path is the same as in
run noyon_cfe_eco_6. It runs from ``u_cluster.opened_before[92]``
through ``_49008_`` (``a221oi_1``), whose output net ``_21732_`` carries
0.153 pF to ``_49012_``, 239 um away, and takes 2.72 ns. Neither cell
moved. In the routed database that net reached pin D of the ``nand4``
``_49012_``; after the ECO it reaches pin A, and the net from
``_49011_`` took pin D: setup repair swapped the two pins, both nets lost
their wires, and ``_21732_`` was routed again with a detour. The ECO's
setup repair now skips pin swaps (``-skip_pin_swap``).

Trial E, the functional session with ``-skip_pin_swap`` on trial C's
shift result (12 threads), read +0.099 ns and +0.050 ns before routing,
with 92 cells added, 9 resized and 685 nets changed; it has not been
routed.
