Top ECO on the routed database
==============================

The ECO stage (``flow/eco_extract.tcl``, ``eco_shift.tcl``, ``eco.tcl``,
``eco_route.tcl``, with ``flow/eco_common.tcl``) works on the routed
database of run noyon_cfe_route_3 in four sessions:

1. The routed database is extracted as the sign-off extracts it, in a
   session of its own, because the extraction drops the router's patches
   from the database.
2. Scan shift: the shift constraints at both corners, the extraction for
   the unchanged nets and Steiner estimates for changed ones, and hold
   repair with the flow's hold margin (0.05 ns). The layout stages repair
   with the functional constraints only, so this is the first stage that
   sees hold and removal in shift.
3. The functional repairs, on the same parasitics: useful skew for three
   registers, the hold delay cells on failing setup paths taken out,
   the drivers of held nets across the partitions sized up where their
   load or slew misses, then ``repair_design``, setup repair with a
   margin of 0.1 ns and hold repair. Only new and resized cells are
   legalized (every other cell is locked, and the session stops if one
   moves), and only the nets whose pins changed or moved lose their
   wires.
4. The router: a global route for guides, the detailed router over the
   kept wires, antenna rounds, fill, and the extraction and timing of
   the result.

Runs noyon_cfe_eco_4 (stage 3 as first written) and noyon_cfe_eco_5
(fanout-only nets held, guides as the route stage makes them) both
start from the same stage 2.

Scan shift (stage 2)
--------------------

.. code-block:: text

   == shift mode before the ECO: 277 endpoints under 0.05 ns of hold or removal slack
     group_clock[1].unit.group_reset_sync.stage2_reg$_DFF_PN0_/RESET_B       -0.042
     ...
   eco: 256 cells added, 0 resized, 0 other cells moved
   == shift mode after the ECO: 2 endpoints under 0.05 ns of hold or removal slack
     u_cluster.slot[1320]$_DFF_P_/SCD                                         0.023
     u_cluster.slot[1847]$_DFF_P_/SCD                                         0.028

Most of the 256 hold buffers sit on scan data inputs (``SCD``); the
group reset synchronizer pins that missed removal in sign-off (-0.010 ns)
and the slice buffer data inputs that missed hold are among them.

Functional repairs (stage 3)
----------------------------

The worst setup paths of the routed top ended at the enables of the
prefetch row clock gates, clocked 1.4 ns before the registers that
launch the enable. Moving the clock of group 3's run state
(``u_control.group_sync.q[11]``) alone exposed the next input of the same
gate, ``u_merge.enable[3]``; the third input is ``group_aligned[3]``. All
three now take their clock from ``clknet_2_2_1_core_clk_regs``, 1.09 to
1.11 ns before their leaves. Each has one short input path, whose setup
slack the stage checks first. The hold delay cell on ``up_ready``
(``hold30469``, 0.70 ns at the slow corner, shared by all 32 uplink
data registers) came out, and hold repair put back only what each
endpoint needed. ``place24911``, ``place24913`` and ``place24907``
(``sg13g2_buf_2``, each driving a held net 1.7 mm down to the south strip)
became ``sg13g2_buf_16``.

Two tool stops met on the way: the resizer's ``remove_buffers`` and any
hand edit leave the estimator with nets to update, and the next resizer
command then stops with EST-0104 (inconsistent parasitics state). The
stage takes the hold cells out by hand, then estimates every net again
and reads the extraction back over it before the resizer starts.

.. code-block:: text

   flow's figures, slow setup / fast hold, ns      before     after stage 3
   noyon_cfe_eco_4 (Steiner estimates)             -0.804     +0.106 / +0.050
   noyon_cfe_eco_5 (Steiner estimates)             -0.804     +0.106 / +0.050

noyon_cfe_eco_4 added 271 cells (252 of them by ``repair_design`` for 147
nets over the fanout limit of 8) and changed 1,011 nets. noyon_cfe_eco_5
holds the nets that miss only the fanout limit during ``repair_design``,
since the sign-off does not judge fanout: 125 nets held, 79 cells added,
678 nets changed.

Router (stage 4) and DRT-1231
-----------------------------

The first router session of noyon_cfe_eco_4 repaired antennas on the
global routes first, as the route stage does: 63 diodes, legalized into
the routed rows. Pin access then completed, and the router stopped at
the start of its first pass after 888 s:

.. code-block:: text

   [ERROR DRT-1231] Pin input_path\[2\].queue.rows\[360\]$_DFF_P_/SCD does not have access point

The pin's cell was not moved or resized by the ECO; its scan data net
was new (a fanout buffer from ``repair_design``, 220 um away), so the
router had to reach the pin afresh. Run with the diodes left to the
rounds after the router (``ANTENNA_BEFORE_ROUTE = 0``), the same
database routed without a stop: first pass 1,332 markers, then 0 after
five passes in 16 minutes; antenna rounds of 32 nets (67 diodes) and
1 net (2 diodes), each routed back to 0 markers; no antenna net left.
Which diode or neighbour took that pin's access was not traced. The
Makefile's loop that frees a stopping pin's cell and routes again was
not needed in this run.

noyon_cfe_eco_4 after routing
-----------------------------

.. code-block:: text

   eco: router violations 0
   == after the ECO, extraction scaled to the corners
   slow  setup   -0.578 ns  hold    0.130 ns
   fast  setup    1.429 ns  hold    0.008 ns
   core_clk   slow  registers  8175  insertion 4.196 ns  spread 1.295 ns

The new worst paths start at ``u_cluster.joined_found[5]``, whose output
now carries 0.474 pF (2.0 ns of delay at 2.4 ns slew) after its net was
split by a fanout buffer and routed anew, and end at
``u_cluster.target[10]`` (-0.578 ns) and ``target[17]`` (-0.461 ns).
The clock gate enables and the uplink paths no longer appear among the
misses. The router session took 4,105 s on 6 threads, most of it in the
three detailed routes.

Sign-off on noyon_cfe_eco_4 (run noyon_cfe_signoff_5, not finished)
-------------------------------------------------------------------

The GDS of noyon_cfe_eco_4 went to a full sign-off run (``signoff run``
with ``-D layout=`` set to the ECO's folder, 8 jobs). The machine was
shut down while its DRC was still running, so the run has no summary
and its folder and log are lost; the figures below are those that its
log had reported by then, read from it during the run:

.. code-block:: text

   antenna, LVS, equivalence, grid, bench, corners        pass
   hold and removal, both corners and modes                pass (shift included)
   recovery                                                pass
   setup, func, slow                                       -0.489 ns on 5 endpoints
       u_cluster.joined_found[5] -> u_cluster.target[10]
   capacitance  u_cluster.joined_found[5]/Q                425 to 472 fF (limit 300)
                input_path[2].prefetch.rows[39]/Q          312 fF (limit 300)
   slew         slice buffer A_DIN[39], fast, func         0.4405 ns (limit 0.38)
                same pin, typ, shift                       0.520 ns (limit 0.476)
                16 pins in shift at slow, worst _49010_/A  2.997 ns
   DRC                                                     not finished

Against the sign-off of the layout before the ECO (noyon_cfe_signoff_4:
setup -0.638 ns on 43 endpoints, hold -0.005 ns, removal in shift
-0.010 ns, one antenna net), hold, removal and the antenna net are
closed and setup is down to the five endpoints behind the one
overloaded net. The slice buffer's data input ``A_DIN[39]`` misses the
SRAM's slew limit at the fast corner, which the flow's ``repair_design``
does not flag: the flow reads the same limit from the kit's fast view,
so why it passes there was not found.

noyon_cfe_eco_5 (stopped)
-------------------------

noyon_cfe_eco_5 routed its changed nets without a violation in its
first router session and was in its first antenna round (22 nets, 41
diodes) when the machine was shut down. It has no routed figures. Its
stage 3, which holds the fanout-only nets, is the one that the flow now
runs. It is meant to keep the fanout buffers, such as the one that
overloaded ``u_cluster.joined_found[5]`` in noyon_cfe_eco_4, off nets
that miss only the fanout limit; whether that net was among the held
ones was not read before the stop.
