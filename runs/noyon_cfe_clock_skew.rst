Clock skew across the levels
============================

``make clock-skew`` on the final layouts of the release build (runs
noyon_cfe_signoff_10 and cfe_group_signoff_6, functional mode) misses
three of its targets:

.. code-block:: text

   FAIL core_clk skew in u_group0              0.563 ns (at most 0.50)
   FAIL core_clk skew across levels            1.238 ns (at most 0.80)
   FAIL smp_clk0 skew                          0.518 ns (at most 0.50)
   FAIL smp_clk1 skew                          0.540 ns (at most 0.50)

The figures below were read with the loading of ``scripts/flat_load.tcl``
on those netlists and extractions, and on each tree stage database of
this record written out as a netlist with its estimated parasitics
(``estimate_parasitics -placement -spef_file``) beside the partition's
sign-off netlist and extraction. The tree stage was run at 4 threads,
and its baseline run reproduced the release build's tree stage line for
line.

Diagnosis
---------

Across the levels both registers of the worst pair are the top's own,
and both are clock-gated. Their paths share only ``clkbuf_0_core_clk``:

.. code-block:: text

   late   input_path[1].prefetch.rows[20]   4.393 ns  behind prefetch.storage[0].row_gate, 14 delaybuf cells
   early  input_path[3].queue.rows[258]     3.101 ns  behind queue.storage[4].row_gate, 9 delaybuf cells
   credit 0.055 ns at clkbuf_0_core_clk/X

=========================================  ========
part of 1.238 ns                           ns
=========================================  ========
spread of the mean arrivals of the pair    0.837
late less early arrival, derates at 1.0    0.083
5% derates on both paths                   0.372
common path credit                         -0.055
=========================================  ========

The arrival spread is that of the top's tree. Its registers arrive from
3.30 to 4.14 ns (mean of early and late), and the partitions' from 3.38
to 4.01 ns, so no partition sets an end of the range. The tree builder
puts the 90 clock gates and the partition pins on its macro tree and
balances them against the register tree and against each gate's subtree
by its own estimate (``Balancing latency for clock core_clk: inserted 151
delay buffers``). At the tree stage the gated branches lie from 3.345 ns
(``input_path[3].queue.storage[4]``) to 4.108 ns (the cluster slot
gates, whose subtrees are eight buffers deep across the top region),
each tight within itself. Twin buffers and the partition pin delay
buffers are not at either end. The three registers that the ECO clocks
early are left out by the script, as before.

On the sample clocks the group clock unit's registers split from the
partition's branch at the port, so the whole 2.2 to 2.6 ns of both paths
takes the derate (0.234 ns for ``smp_clk0``). The rest is real: the
partition's sample clock registers arrive 0.2 ns after the top's. The
partition's view gives ``smp_clk`` a clock tree path of 0.975 to
1.115 ns, written for a sharp edge, but in the top ``sg13g2_slgcp_1``
drives the pin and its 0.106 pF alone, with 0.70 to 0.98 ns of slew on
the tree baseline, and
the partition's registers then arrive 1.25 to 1.35 ns after the pin. The
top's registers were balanced to the view, and the pin was left alone as
already late (``partition clocks: u_group1/smp_clk smp_clk1 from 1.022 to
1.022 ns against 0.974 ns, 0 buffers``).

Within a partition the pair is ``lanes[0].filter.threshold`` (behind
``registers.config_gate[4]`` and five delay buffers of the partition's
tree) against ``lanes[0].filter.history`` (behind ``history_gate``),
with the credit at ``clkbuf_1_0_0_core_clk/X``, the first point where
their paths part. The sign-off's 0.413 ns is the spread of the mean
arrivals of the partition's registers, without macros, derate or
credit, and the flat view reads the same 0.413 ns spread. The 0.563 ns
is 0.413 ns of spread, 0.111 ns of derate and 0.039 ns of early and late
difference on the paths below that buffer, so the gap is the
definition, not the loading. The script's walk through pins named CLK
or A reaches the port on every path of the worst pairs, the same as a
walk through any input that carries the clock, and it credits the
common path at the right pin. It does include the SRAM clock pins
among the registers, which the sign-off leaves out. Taking the 300
latest and 300 earliest registers instead of ten, with or without the
SRAM clock pins, gives the same figures on the release layouts, every
one to the picosecond.

Attempts
--------

Each attempt reran the top's tree stage alone from the release build's
placement (``make LEVEL=noyon_cfe build/noyon_cfe/cts.odb THREADS=4``,
``cts.hash: inputs changed`` and only ``noyon_cfe cts`` in the log).

1. Partition pins (``flow/partition_clocks.tcl``). Each partition clock
   pin gets a ``buf_16`` beside it, so that the pin sees the sharp edge
   that its view assumes. The pin is compared by its mean arrival at the
   slow corner, as the target is, where it was compared by its late
   arrival. Where the pin of a clock that reaches one partition alone is
   already late, the top's registers of that clock are delayed at the
   root of their branch. The sample clock skew fell to 0.230 ns, set now
   inside each partition, except ``smp_clk2`` (0.413 ns), whose pin took
   one ``buf_4`` step too many. Across the levels it read 1.097 ns, since
   the top's gated branches still set both ends.
2. Gated branches (``flow/clock_branches.tcl``), with attempt 1. After
   the twins and legalization, each gated branch whose registers arrive
   early on average gets ``buf_4`` cells ahead of its gate until that
   mean meets the mean of all the clock's registers (3.894 ns), before
   the partition pins are matched. A further buffer goes in only where it
   leaves the branch nearer that mean, and the same rule now holds for
   the pin delay buffers. 50 buffers went ahead of 39 gates
   (``input_path[3].queue.storage[4]`` and ``[5]`` took three each). The
   top's spread fell from 0.763 to 0.388 ns, setup improved, and the
   sample clocks all read 0.230 ns. The worst pair across the levels is
   now two partitions (``u_group1`` late at 4.462 ns, ``u_group2`` early at
   3.427 ns). After legalization the four pins arrive within 0.196 ns of
   each other in the flat view, against a delay buffer step of about
   0.15 ns.
3. Pin trim, with attempt 2. The delay buffers stop short of the target
   and the pin buffer takes the size of ``buf_16``, ``buf_8`` or ``buf_4``
   that leaves the pin nearest it. This gave 1.035 ns across the levels,
   worse than attempt 2: ``u_group3`` took ``buf_4`` and came out late in
   the flat view. It is not kept.

The branch balancing was also run on the partition's own tree stage
(``make LEVEL=cfe_group build/cfe_group/cts.odb``, 12 buffers). Its spread
fell from 0.387 to 0.291 ns and its setup from -0.318 to -0.161 ns, but
the skew of the partition alone rose from 0.546 to 0.559 ns: the latest
pin is the raw delay line's ``B_CLK`` behind ten delay buffers, unchanged,
and the earliest register is now on the register tree, which parts from
the macro tree at the port, so no path is credited. It is not kept.

Results
-------

Flat skew in ns at the slow corner, on the tree stage databases (top
estimated, partition from cfe_group_signoff_6), and the tree stage's own
report. The first column is the release build's final layout.

==============================  ==========  ========  =========  =========  =========
figure                          release     tree      attempt 1  attempt 2  attempt 3
                                layout      baseline
==============================  ==========  ========  =========  =========  =========
core_clk across the levels      1.238       1.084     1.097      0.987      1.035
core_clk in each partition      0.563       0.563     0.563      0.563      0.563
smp_clk0                        0.518       0.610     0.230      0.230      0.230
smp_clk1                        0.540       0.549     0.230      0.230      0.230
smp_clk2                        0.483       0.500     0.413      0.230      0.230
smp_clk3                        0.495       0.514     0.230      0.230      0.230
core_clk insertion              4.393       4.352     4.413      4.462      4.508
top core_clk spread (stage)                 0.763     0.764      0.388      0.388
setup, slow (stage)                         -0.320    -0.320     -0.191     -0.191
TNS, slow (stage)                           -6.369    -6.369     -0.191     -0.191
hold, slow and fast (stage)                 0.113,    0.113,     0.080,     0.080,
                                            0.039     0.039      0.038      0.038
==============================  ==========  ========  =========  =========  =========

Attempt 2 is the candidate for the next rebuild of the top. Its change
(``flow/clock_branches.tcl``, ``flow/partition_clocks.tcl``,
``CLOCK_BRANCH_BUFFER`` and ``PARTITION_PIN_BUFFER`` in
``flow/noyon_cfe.mk``) stands in ``runs/noyon_cfe_clock_skew.patch``
against commit b09d093 and is not in the flow, because it was not
routed. Its 0.987 ns still misses 0.8 ns. With the
registers' 4 ns of insertion the derates alone take about 0.4 ns of any
pair that parts near the root, so the arrivals of the top and of all
four partitions would have to lie within about 0.45 ns, and the
partitions' own spread is 0.413 ns.

Not run
-------

Nothing past the tree stage was run: no global route, routing, ECO or
sign-off of attempt 2, so its figures on a routed extraction are not
known. A change to ``flow/noyon_cfe.mk`` reruns every stage of the top.
The register delay of attempt 1 did not act in the flow run, where every
sample clock pin met its target after the pin buffer, and was tried only
on the baseline tree database. The in-partition figure needs a change to
the partition's tree, such as fewer delay buffers ahead of the raw delay
line and the configuration gates, which was not tried.
