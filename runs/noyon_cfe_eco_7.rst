ECO of the rebuilt top: setup met at sign-off, and the electrical misses at their causes
======================================================================================

Run noyon_cfe_eco_7 is the ECO stage of commit c406b68 (setup repair
without pin swaps), run by ``make LEVEL=noyon_cfe
build/noyon_cfe/final.gds`` on the routed database of run
noyon_cfe_route_4 at 8 threads. It redid only the ECO sessions, since
only their scripts had changed.

.. code-block:: text

   eco_shift 579 s   256 cells added; 277 endpoints under 0.05 ns of hold or removal slack before, 2 after
   eco       609 s   92 cells added, 9 resized, 685 nets changed; +0.099 ns and +0.050 ns on Steiner estimates
   eco_route 3432 s  one router session, 0 violations, no antenna net
   gds         34 s

The flow's own extraction after routing:

.. code-block:: text

   slow  setup   -0.045 ns  hold    0.089 ns
   typ   setup    0.949 ns  hold    0.041 ns
   fast  setup    1.423 ns  hold    0.002 ns
   tns max -0.097
   input_path[3].prefetch.storage[0].row_gate.gate_cell/GATE   -0.045
   input_path[3].prefetch.storage[2].row_gate.gate_cell/GATE   -0.039
   input_path[3].prefetch.head_gate.gate_cell/GATE             -0.014

The worst of them starts at ``u_merge.enable[0]`` (not clocked early)
and runs through 21 cells to the prefetch row clock gate of group 3,
which is clocked 1.4 ns before the registers; no net on it runs long.

Sign-off, timing checks only
----------------------------

The layout (synthesised netlist, database and GDS) was copied to a
folder of its own, so that the next ECO could rebuild ``build/``, and
judged there with ``signoff run signoff/noyon_cfe.toml -D layout=FOLDER
--only slack,electrical,clocks,parasitics,corners`` (run
noyon_cfe_eco7_timing, 884 s):

.. code-block:: text

   PASS  parasitics   3 of 3 items passed
   PASS  corners      12 of 12 items passed
   FAIL  slack        42 of 43 items passed
         fail pending/*: nothing fails under the pending row noyon_cfe:slack: remove the row
   OPEN  electrical   13 of 19 items passed
         fail slew/func/slow_1p08V_125C: 7 pins over; worst input_path[3].queue.rows[376]$_DFF_P_/D 2.535 ns (at most 2.507)
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst input_path[2].prefetch.rows[39]$_DFF_P_/Q 310.6 fF (at most 300)
         fail slew/func/fast_1p32V_m40C: 1 pins over; worst u_slice_store.slice_buffer[0].memory.macro/A_DIN[34] 0.3852 ns (at most 0.38)
         (the same three in shift)
   FAIL  clocks       38 of 40 items passed
         fail slew/func/typ_1p20V_25C: 202.61 ps (at most 150), u_control.group_sync.q[11]$_DFF_PN0_/CLK; 3 of 8497 pins over
   figures: period_ns=7.5 setup_slack_ns=0.12851 hold_slack_ns=0.037529

Setup, hold, recovery and removal are met in both modes at every corner
(setup +0.129 ns, hold +0.038 ns): the only slack item that fails is
the pending row for the earlier setup miss, which has been taken out.
The sign-off's extraction reads the prefetch gate paths 0.17 ns better
than the flow's. What is left:

- the seven slew pins are the six queue rows of net
  ``input_path[3].queue.global_data[47]`` and its driver, one
  ``sg13g2_xor2_1`` (the kit has no larger size) that drives six
  flops over about 800 um;
- the two capacitance pins are prefetch row registers whose output also
  reaches a far scan input (``u_cluster.update_slots[11]/SCD``, 940 um
  away, for ``rows[39]``);
- ``A_DIN[34]`` of a slice buffer hangs 817 um from its
  ``sg13g2_buf_16``;
- the three clock pins are those of the registers that the ECO clocks
  early: it connects them straight to the tree net
  ``clknet_2_2_1_core_clk_regs``, which carries 14 loads and 0.27 pF.

None of these had been repaired by the ECO's ``repair_design``: it
judges a net on its Steiner estimate, under the routed load, and saw
the first two classes as met.

A lookup that missed
--------------------

A probe of the ECO's database found that ``dbBlock findITerm`` returns
nothing for any pin whose instance name holds brackets (the database
stores them escaped), and the ECO had used it to match the timer's
reports to nets. So the ECO's fanout-only hold (nets over the fanout
limit only, held out of ``repair_design`` since noyon_cfe_eco_5)
skipped every such net, and the held-driver step would have skipped
them too. The ECO now finds pins through the timer (``get_pins``, then
``sta::sta_to_db_pin``), and a name it cannot find stops it.

The same probe counted the loads of the worst fanout nets: the net of
``place21751`` has 56 pins, 49 of them antenna diodes from the route
stage's repair. The sign-off counts fanout without the diodes. The ECO
now holds a fanout net only when its loads without the diodes are
within the limit, and repairs it otherwise; on this database that held
318 nets and left none to repair.

Trials
------

Each trial ran the shift and functional ECO sessions on the routed
database of noyon_cfe_route_4 in a folder of its own, at 6 threads, and
was judged on Steiner estimates before routing.

.. code-block:: text

   trial  change                                            shift session                 functional session
   H      timer lookup, fanout by load without diodes,      2 drivers sized, 1 buffer     +0.099 / -0.111 ns, 29 cells
          drivers over their limits sized up, shift         on A_DIN[39]'s net; 11 pins
          misses repaired net by net                        left
   I      as H, a buffer beside a driver without a larger   A_DIN[39] and the queue rows  +0.099 / +0.050 ns, 32 cells,
          size; delay cells where hold repair stops         clear; 5 pins left            2 delay cells
   J      as I, the buffer beside the missing load pins     as I                          +0.099 / +0.050 ns, 31 cells,
          when the driver is itself the largest buffer                                    602 nets

In trial H the hold repair left ``input_path[3].queue.rows[309]/SCD``
at -0.111 ns (RSZ-0064). That scan input hangs on the output of
``u_control.group_sync.q[11]``, one of the registers clocked 1.1 ns
early, and the repair inserted no cell there. Trial I put two delay
cells on that pin's own branch (-0.097, then -0.017 ns, then met). In
trial I the buffer for ``A_DIN[39]`` went beside its driver, a
``sg13g2_buf_16`` already, which cannot help a long wire; trial J puts
it beside the pin.

The five pins left in shift are the three held nets across the
partitions, whose drivers the functional session sizes up to
``sg13g2_buf_16`` (their 0.60 pF limit is that of ``sg13g2_buf_2``),
and the two loads behind them.

Next run
--------

Run noyon_cfe_eco_8 is the ECO of commit dc57682: trial J, a buffer
(``sg13g2_buf_8``) beside each early-clocked register on the net that
the ECO chooses, and a buffer beside each top SRAM input whose driver
lies more than 700 um away (``ECO_MACRO_PIN_REACH``; 12 pins on this
database, ``A_DIN[34]`` among them, measured by a probe of the routed
database). The ECO's own settings moved to ``flow/eco.mk``: the
level's settings file is an input of every stage, and a first start
with them there began to synthesise again and was stopped.

Full sign-off
-------------

Run noyon_cfe_signoff_6, ``signoff run signoff/noyon_cfe.toml -D
layout=FOLDER`` on the copied layout of noyon_cfe_eco_7, with the
pending rows for its electrical and clock-pin misses in place, reported
every check but one before the kernel's out-of-memory killer stopped its
main process (14 GB) at about 23:07 during DRC, while the ECO of the
next run, a second sign-off run, the top's views and the netlist
simulations ran beside it. It has no verdict. Its DRC decks ran on
after the main process had stopped and wrote their reports, all nine
without a marker; with no verdict, DRC is not counted as passed on
this layout.

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, crossings, parasitics, grid
   OPEN  electrical   13 of 19 items passed (the misses above, under their pending row)
   PASS  slack        42 of 42 items passed
   PASS  corners, equiv, coverage, macros, power
   OPEN  clocks       38 of 40 items passed (the three early-clocked registers, under their pending row)
   PASS  constrained, exceptions, sdc, bench, routing, rtl, ir, lvs, mutants, gatesim
   drc   not finished

The figures of noyon_cfe_eco_8 are in ``runs/noyon_cfe_eco_8.rst``.
