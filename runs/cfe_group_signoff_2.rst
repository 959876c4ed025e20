Partition sign-off after the stage fixes
========================================

The partition rebuilt with the placement, clock-tree and route fixes of
cfe_group_flow_fixes.rst (flow at commit d228b85, RTL as frozen) was run
through the whole sign-off with ``--record``. It took about 22 minutes,
most of it in DRC.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 469 s
   PASS  slack        39 of 39 items passed, 470 s
   PASS  lvs          10 of 10 items passed, 425 s
   PASS  drc          3 of 3 items passed, 1297 s
   SIGNOFF PASS cfe_group: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  =================  =================
figure                                 cfe_group_signoff_1  cfe_group_signoff_2
=====================================  =================  =================
setup slack, func, slow                -1.037 ns          +0.162 ns
setup slack, shift, slow               +0.660 ns          +0.835 ns
hold slack, fast                       +0.012 ns          +0.049 ns
electrical items passed                0 of 19            19 of 19
clock skew, core_clk                   0.375 ns           0.446 ns
mean clock arrival core_clk, slow      1.85 ns            1.90 ns
mean clock arrival smp_clk, slow       1.23 ns            1.26 ns
placed cells                           33,933             34,213
power, workload                        64.6 mW            64.9 mW
static IR drop                         0.09%              0.09%
=====================================  =================  =================

The record run wrote ``runs/signoff.csv``. The sample clock's mean
arrival is 0.06 ns over the partition's 1.2 ns share of the 4.6 ns
insertion target. The top's share to the partition pins is 0.89 to
1.00 ns (noyon_cfe_cts_clocks.rst), so the target holds with 2.3 ns to
spare, but the split between the levels was not kept.
