Top full sign-off on the rebuilt layout, before the ECO
=======================================================

``signoff run signoff/noyon_cfe.toml -j 8`` was run in full on the layout
of run noyon_cfe_route_3 (flow and RTL of commit cd660ba), with the
partition views of cfe_group_signoff_4. It took 7,557 s, most of it in
DRC, which ran beside the other checks from the start.

.. code-block:: text

   FAIL  antenna      0 of 1 items passed, 1044 s
         fail nets: 1 nets break an antenna rule: u_cluster.opened_before[259] on Metal5 at _49266_/A (ratio 246.14, at most 200.00)
   PASS  equiv        6 of 6 items passed, 1058 s
   PASS  crossings    13 of 13 items passed, 1245 s
   PASS  lvs          12 of 12 items passed, 1712 s
   OPEN  electrical   11 of 19 items passed, 2796 s
   OPEN  slack        38 of 42 items passed, 2798 s
   PASS  bench        19 of 19 items passed, 3611 s
   PASS  clocks       40 of 40 items passed, 4311 s
   PASS  routing      5 of 5 items passed, 4785 s
   PASS  coverage     3 of 3 items passed, 4821 s
   PASS  power        8 of 8 items passed, 4866 s
   PASS  gatesim      22 of 22 items passed, 4874 s
   PASS  ir           2 of 2 items passed, 5031 s
   PASS  mutants      2 of 2 items passed, 5259 s
   PASS  drc          3 of 3 items passed, 7557 s
   FAIL  record       15 of 18 items passed, 0 s
   SIGNOFF FAIL noyon_cfe (not signed off): 27 passed; failed: antenna, record; open: slack, electrical

The timing and electrical figures are those of the timing-only run
noyon_cfe_signoff_3 on the same layout (setup -0.638 ns on 43 endpoints,
hold -0.005 ns, removal in shift -0.010 ns; 3 slew and 5 capacitance
pins). Static IR drop reads 0.118% on VDD and 0.105% on VSS against the
top's 1%, and power 292.7 mW at the typical corner on the workload run.
DRC with all extra rules, LVS and equivalence with the RTL pass.

The antenna net is the one that the flow's own check left after three
rounds of diodes (``runs/noyon_cfe_closure.rst``). The record check
compares this run's figures with ``runs/signoff.csv``, whose top row
was still that of noyon_cfe_signoff_2; it was not rerun with
``--record``, since the ECO below changes the layout again.
