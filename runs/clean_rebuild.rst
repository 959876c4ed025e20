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

The top's placement and tree, on 8 threads, gave the figures of run
noyon_cfe_route_3 to the last digit (placement +0.102 ns; after the
tree setup -0.792 ns, TNS -7.701 ns, hold +0.039 ns), in 650 s and
1,000 s.
