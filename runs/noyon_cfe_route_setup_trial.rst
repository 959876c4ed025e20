Top setup repair at global route, trial
=======================================

The top's route stage repairs slew, capacitance and hold at global
route, but setup only after the clock tree. This trial ran the route
stage on ``cts.odb`` of run noyon_cfe_route_2 with one more line after
the first repair_design, and stopped after the repair at global route:

.. code-block:: tcl

   repair_timing -setup -setup_margin 0.1 -repair_tns 100 -max_passes 20

It used a copy of the flow scripts, in which only that line and the stop
differ from ``flow/route.tcl``.

.. code-block:: text

       0* | ... |   -0.635 |  -25.9 |  -11.9 |   89 | up_data\[6\]$_DFFE_PN0P_/D
    final | ... |    0.033 |  -14.3 |    0.0 |    2 | u_merge.slice_gate.gate_cell/GATE
   [WARNING RSZ-0062] Unable to repair all setup violations.

====================================  ===================  ===================
global route estimate, slow corner    route stage (run 2)  with setup repair
====================================  ===================  ===================
worst setup after repair, ns          -0.635               -0.721
setup TNS, ns                         -12.078              -10.029
worst hold, ns                        +0.033               +0.029
====================================  ===================  ===================

Setup repair met every internal path in its own pass, with 71 cells
resized and 24 buffers added. Once hold repair, legalization and the
incremental global route had followed, the worst setup path was the
uplink's ``up_ready`` input to ``up_data[12]``. Two delay cells from the
tree stage's hold repair (``hold28571``, 0.62 ns, and ``hold28430``,
0.70 ns) sit on it, behind an input delay of 4.9 ns. The port's setup
and hold budgets leave that path no room for both, so it is a
constraint question before it is a repair one. TNS fell by a sixth.

The trial was not routed. The routed top reads 1.3 ns worse than its
global route estimate (``noyon_cfe_eco.rst`` shows one net of the
clustering detouring 300 um above its pins), so setup repair at global
route alone is not expected to close the top.
