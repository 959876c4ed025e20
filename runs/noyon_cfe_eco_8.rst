ECO of dc57682: the top's timing and electrical sign-off checks pass
===================================================================

Run noyon_cfe_eco_8 is the ECO stage of commit dc57682, run by ``make
LEVEL=noyon_cfe build/noyon_cfe/final.gds`` on the routed database of
run noyon_cfe_route_4 at 8 threads, while the sign-off of the previous
ECO's layout ran beside it. It differs from run noyon_cfe_eco_7 by the
changes of ``runs/noyon_cfe_eco_7.rst``: pin names found through the
timer, fanout nets held only when their antenna diodes alone put them
over the limit, drivers over their limits sized up or buffered, a
buffer beside each top SRAM input more than 700 um from its driver, a
buffer beside each early-clocked register, delay cells where hold
repair stops, and shift misses repaired net by net.

.. code-block:: text

   eco_extract   85 s
   eco_shift    690 s  279 cells added, 2 resized
                       12 buffers beside slice buffer data inputs (736 to 1,145 um from their drivers)
                       a buffer beside the sg13g2_xor2_1 of input_path[3].queue.global_data[47]
                       input_path[2].prefetch.rows[39] and input_path[0].prefetch.rows[176] to sg13g2_sdfrbpq_2
                       277 endpoints under 0.05 ns of hold or removal slack before, none after
                       5 pins over their slew or load limit after: the three held nets across the
                       partitions and two loads behind them, whose drivers the next session sizes up
   eco          689 s  85 cells added, 7 resized, 722 nets changed, 358 wires taken off
                       318 nets held in repair_design for their antenna diodes, none repaired for fanout
                       a sg13g2_buf_8 beside each of the three early-clocked registers
                       +0.099 ns and +0.050 ns on Steiner estimates; no delay cell needed
   eco_route   2670 s  one router session, 0 violations
   gds           60 s

The flow's own extraction after routing:

.. code-block:: text

   slow  setup   -0.067 ns  hold    0.124 ns
   typ   setup    0.927 ns  hold    0.040 ns
   fast  setup    1.410 ns  hold   -0.009 ns
   u_merge.written_key[23]$_DFF_P_/D                            -0.067
   slice_write_data[4]$_DFF_P_/D                                 0.000
   input_path[3].prefetch.storage[0].row_gate.gate_cell/GATE     0.014

and no pin over its slew or capacitance limit. The flow reads the kit's
standard-cell Liberty (``libs.ref``); the sign-off reads the flow
platform's copy and times the partitions by their views. On the
previous layout the sign-off read setup 0.174 ns better than the flow
(run noyon_cfe_eco7_timing against noyon_cfe_eco_7), and the flat view
on the sign-off's own extraction, with the kit's Liberty, gave the
flow's figure to the digit (-0.045 ns), so the gap lies in the Liberty
and the views, not in the extraction.

Sign-off
--------

Run noyon_cfe_signoff_7, ``signoff run signoff/noyon_cfe.toml --record``
on this layout, was stopped by hand after 1,660 s: its electrical check
failed only because the pending row for the misses of noyon_cfe_eco_7
had nothing left to fail under, and a stale row fails the check. Until
then it reported:

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, equiv, crossings, grid
   PASS  parasitics   3 of 3 items passed
   FAIL  electrical   19 of 20 items passed
         fail pending/*: nothing fails under the pending row noyon_cfe:electrical: remove the row
   PASS  slack        42 of 42 items passed
   PASS  corners, routing, bench, coverage

The rows for the electrical and clock-pin misses were taken out of
``signoff/pending`` and the full run started again as
noyon_cfe_signoff_8.

Run noyon_cfe_signoff_8, the same command on the same layout with the
pending list as it now stands, had by 2,543 s reported every check but
DRC, mutants, levels, goals, faults and record, all passing:

.. code-block:: text

   PASS  lock, design, size, placement, structure, antenna, crossings, equiv, grid
   PASS  parasitics   3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  corners, lvs, bench, power, macros, routing, coverage, ir, rtl, gatesim
   PASS  clocks       40 of 40 items passed
   PASS  constrained, exceptions, sdc

Its timing reports give setup +0.070 ns (functional mode, slow corner)
and hold +0.034 ns (fast corner), and +3.809 ns of setup in shift.
Mutants passed too (2 of 2 items, at 2,497 s), and the run ended:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 6689 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: ... setup_slack_ns=0.069972 hold_slack_ns=0.034101 ... power_mw=292.79
   SIGNOFF PASS noyon_cfe: 30 passed; not applicable: frozen, rebuilt, faults, record

With ``--record`` it renewed the top's rows of ``runs/signoff.csv``.
``make ir-share`` on its report and that of cfe_group_signoff_5 reads
0.195% (VDD) and 0.187% (VSS) for the partition and the top together,
against 3%.

Own checks on this layout
-------------------------

.. code-block:: text

   make flat-timing   func slow: setup core_clk -0.067 ns (1 miss); func fast: hold core_clk -0.018 ns (1 miss)
                      shift slow: 0 misses; shift fast: hold core_clk -0.018 ns (1 miss)
                      every reset pin met, removal at least +0.120 ns (cfg_clk, shift, fast)
   make clock-skew    core_clk 0.563 ns in each partition, 1.425 ns across the levels, insertion 4.462 ns
                      smp_clk0 to smp_clk3 0.530, 0.536, 0.540, 0.481 ns; cfg_clk insertion 1.056 ns
   make scan-shift-sim   39 of 39 top chains, 8 of 8 partition chains
   make restart-sim   top 12 of 12 runs on the RTL and on the netlists, latency 5.13 to 5.94 sample clocks
   make reset-sim     2 of 2 runs at each level on the RTL and on the netlists
   make four-state-sim  partition RTL and netlist, top netlist: 0 unknown; top RTL: Icarus 13 stops in
                      elaboration at rtl/top/cfe_cluster.sv:934 (an enumerated state from a conditional)
   make channel-width 49.92 um between each pair of partitions
   make handoff-check func and shift, slow and fast, setup and hold: within 0.003 ns of
                      noyon_cfe_signoff_8, 0 misses (func slow setup 0.070 ns, func fast hold 0.034 ns)
   make handoff-check-negative  the partition's slow view given as its fast one reads
                      func fast hold -0.239 ns: caught

On the previous layout the flat view's worst hold path ran from the port
``up_ready`` to ``u_uplink.count[1]``, whose input delay counts from the
mean clock arrival of the flat view, the partitions' registers included.
