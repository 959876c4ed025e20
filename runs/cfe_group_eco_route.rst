Partition ECO on the routed database
====================================

The sign-off of the routed partition failed only on setup and on the
electrical limits. The ECO stage (``flow/eco.tcl``) was run six times on
``final.odb``. The repairs closed timing in the stage's own session. Runs 1
to 5 stopped or collapsed in detailed routing. Run 6 removed every signal
wire and routed the design again from its guides, with no router marker.
Sign-off passes its slack, but one antenna net and the capacitance at the
delay line's read data pins fail, so its database was not written to
``build/cfe_group``.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.037 ns (at least 0), hit_queue.storage[0].row_data[49]$_DFF_PN0_/Q to hit_queue.empty$_DFF_PN1_/D; 58 of 14011 endpoints miss
   fail slew/func/slow_1p08V_125C: 3 pins over; worst filtered_line.memory.macro/A_DIN[7] 1.129 ns (at most 0.5952)
   fail capacitance/func/slow_1p08V_125C: 5 pins over; worst filtered_line.memory.macro/B_DOUT[30] 86.2 fF (at most 64)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_capture.pedestal_clk/X 16 (at most 8)

Diagnosis
---------

The failing paths run through chains of ``sg13g2_buf_1`` fanout buffers
from repair_design, 0.35 to 0.48 ns each. The two gated clock roots drive
16 leaf buffers each. The filtered delay line's read data flops lie up to
380 um from the ``B_DOUT`` pins, and two ``A_DIN`` pins are driven over a
long wire by a hold delay cell. The ``B_DOUT`` paths have about 1 ns of
setup slack and 1.8 ns of hold slack at their own corners, so one buffer
at each pin was chosen over moving the capture flops.

Fix
---

The stage extracts the routed database, scales it by 1.12 and 0.88 for the
slow and fast corners and reads both SPEFs. It then gives each gated clock
root over the fanout limit a parallel twin on the clock gate's output that
takes half of the leaf buffers, runs repair_design with the macro pins'
nets held, resizes the ``sg13g2_buf_1`` cells on failing paths to
``sg13g2_buf_4``, and runs setup and hold repair. Last, one buffer is put
at each macro pin that was over its limit. Unchanged cells are locked
while the new and resized cells are legalized.

.. code-block:: text

   eco: clkbuf_0_capture.pedestal_clk split, 8 of 16 loads to clkbuf_0_capture.pedestal_clk_twin
   eco: clkbuf_0_registers.transfer_clk split, 8 of 16 loads to clkbuf_0_registers.transfer_clk_twin
   eco: 48 fanout buffers on failing paths resized
   [INFO RSZ-0051] Resized 7 instances: 7 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 146 hold buffers.

The figures after repair come from the stage's session, in which the SPEF
of an edited net is that of the old wire.

==================================  ===============  ======================
slow setup / fast hold              before (stage)   after repair (stage)
==================================  ===============  ======================
worst setup, ns                     -1.203           0.063
setup TNS, ns                       -37.1            0.000
worst hold, ns                      -0.027           0.050
==================================  ===============  ======================

Sign-off read -1.037 ns of setup and no hold miss on the same database.

Detailed routing
----------------

Run 1 stopped in the router's first pass with DRT-1010 (non-orthogonal
wire) on nets that the ECO had not touched: tie nets at the raw delay
line's pins and port nets at the north edge, whose off-grid patches the
router cannot read back. Run 2 also routed every net on a macro pin or a
port again and stopped with DRT-1231 (no access point) on three pins
(``lanes[0].filter.average8[20]$_DFF_PN0_/SCD``, ``_27755_/A1``,
``filtered_line.memory.write_addr[1]$_DFF_PN0_/SCD``), which run 1 had
reported too. Run 3 also routed again the nets of cells within 2 um of a
changed cell in its row, with the same stop. Run 4 removed the wires
after antenna repair instead of before the incremental global route. The
router then routed the whole design over the remaining wires and ended
its first pass with 233,932 markers (91,777 Metal3 shorts). It was
stopped.

Run 5 removed the wires before ``global_route -end_incremental`` again
and, after antenna repair, also those of every net on a new cell and of
the nets on the three pins above (315 nets). Its first pass reached
104,757 markers at 30% and stopped with DRT-1231 on
``clkbuf_0_registers.transfer_clk/X``. In both runs that removed wires
after antenna repair, the first pass ran into markers across the whole
design.

Run 6 removed all 33,772 signal wires before
``global_route -end_incremental``. Antenna repair on the global routes put
in 213 diodes. The router's passes ended with 8,936, 1,322, 1,117, 4 and
0 markers. Three antenna rounds followed (4, 1 and 1 diodes), and each
routed back to 0 markers. The run took 1,616 s on 6 threads, its first 5
minutes beside run 5.

.. code-block:: text

   eco: 33772 wires removed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 1 net violations.
   eco: router violations 0

The last check_antennas still reports ``net5924`` at
``filtered_line.memory.macro/A_DIN[21]``, with a cumulative Metal2 ratio
of 201.93 against 200. The stage's own extraction read -0.421 ns of setup
(TNS -1.554 ns) and 0.048 ns of hold at the fast corner.

Sign-off on run 6
-----------------

Run 6's GDS was streamed with ``flow/gds.py`` as the ``eco.gds`` target
does, into the ECO's build folder, and sign-off ran its slack,
electrical, routing and antenna checks on that database and GDS.

==================================  ===========  ===========
sign-off, run 6                     func         shift
==================================  ===========  ===========
slow setup, ns                      0.107        0.636
slow hold, ns                       0.224        0.224
fast setup, ns                      2.449        2.743
fast hold, ns                       0.072        0.072
==================================  ===========  ===========

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  electrical   12 of 19 items passed
   fail capacitance/func/slow_1p08V_125C: 7 pins over; worst filtered_line.memory.macro/B_DOUT[28] 165.3 fF (at most 64)
   fail port_buffers: 73 ports meet logic with no buffer or pad between: hit_data[0], hit_data[10], ...
   FAIL  antenna      0 of 1 items passed
   fail nets: net5924 on Metal2 at filtered_line.memory.macro/A_DIN[21] (ratio 201.93, at most 200.00)
   PASS  routing      6 of 6 items passed

Setup and hold pass in both modes, and routing passes. The capacitance at the ``B_DOUT`` pins
rose from 86.2 fF before the ECO to 165.3 fF, so the buffers at those
pins did not bring it under the limit. The port buffer check fails on
73 ports. ``hit_data[0]`` is driven by its flop directly in both
``final.v`` and the ECO netlist, so this does not come from the ECO. The
slew and fanout checks pass.

Open
----

Run 6's database, DEF, netlist and GDS stay in the ECO's own build
folder, and ``build/cfe_group`` has no ECO output. The next attempt keeps
the full route of run 6, gives ``net5924`` a diode at the macro pin or a
jumper to a higher layer, places the ``B_DOUT`` buffers against their
pins, and leaves the port buffers to the partition's own flow.

Outcome
-------

The ECO's repairs were moved into the partition's placement, clock-tree
and route stages (cfe_group_flow_fixes.rst), which meet every limit on a
clean rebuild. The ECO stage was then removed from the flow.
