Top sign-off run 2
==================

The second full ``signoff run`` of the top, from commit cd78358, on the
same layout as run 1 (run noyon_cfe_route_2), with ``--record`` and its
output in ``build/signoff/noyon_cfe_2``. It was run from a clean checkout
of that commit beside the repository, so its lock check reads N/A there.
Unlike run 1, it ran to its end: 8,679 s, most of it in DRC.

Results
-------

Passed: design, structure, placement, antenna, crossings, equivalence,
grid, LVS, parasitics, corners, bench (958.9 MS/s), routing, exceptions,
constrained, sdc, gate-level simulation, coverage, RTL, macros, power
(293.4 mW), IR, mutants and goals. DRC, levels and record passed every
item of their own and failed only on the rows that ``signoff/pending``
still held for them, which are now removed:

.. code-block:: text

   FAIL  drc          3 of 4 items passed, 8679 s
           fail pending/*: nothing fails under the pending row noyon_cfe:drc: remove the row
   FAIL  levels       1 of 2 items passed, 0 s
           fail pending/*: nothing fails under the pending row noyon_cfe:levels: remove the row
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row noyon_cfe:record: remove the row

The kit's DRC deck, its main rules and all six groups of extra rules,
found no marker in the top's GDS. The partition is a black box there and
passed in its own run. The misses are those of run 1, with the same
figures: setup -2.646 ns, recovery -0.429 ns, hold -0.023 ns, 35 slew and
46 capacitance pins, 498 unbuffered ports, clock slew of 286 ps at 4
register clock pins, and size. The run wrote the top's figures to
``runs/signoff.csv``.

``make ir-share`` read this run's report with the partition's run
(``python3 scripts/ir_share.py --top noyon_cfe_2``): 0.119% on VDD and
0.105% on VSS at the top, 0.189% and 0.199% with the partition's drop,
against 1% and 3%.

The timing and electrical misses are those that the ECO stage addresses
(``noyon_cfe_eco.rst``).
