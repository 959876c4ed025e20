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

Attempt 2 was the best of the first round. Its 0.987 ns still misses
0.8 ns. With the registers' 4 ns of insertion the derates alone take
about 0.4 ns of any pair that parts near the root, so the arrivals of
the top and of all four partitions would have to lie within about
0.45 ns, and the partitions' own spread is 0.413 ns. Its change is
contained in that of attempt 6 below.

Second round: leaf groups
-------------------------

The arrival spread that the first round left sat below the gated
branches, in the leaf groups themselves. At the partition's tree stage
(``cfe_group_cts_base``, the release build's) the ungated registers
alone arrive from 2.062 to 2.366 ns (mean of early and late), the
``lanes[0].filter.history_gate`` branch from 1.965 to 2.117 ns and the
configuration gates 3 and 4 at 2.33 to 2.35 ns, and the latest pin is
the raw delay line's ``B_CLK`` behind ten delay buffers at 2.366 ns. A
leaf group here is the set of clock pins that one cell drives: a leaf
buffer, a delay buffer or a clock gate.

These attempts reran the tree stage of one level alone, the partition
from the release build's placement and the top from a placement on the
partition views of attempt 4 (the top's synthesis, floorplan and
placement reran there because its level file had changed; placement
read +0.146 ns). They ran at 4 threads in a scratch build, with the
settings given in the environment. The partition was measured alone
with the loading of ``scripts/clock_skew.tcl`` on its tree stage
database, and the top with ``make clock-skew``'s script on its tree
stage database written out as a netlist with estimated parasitics,
beside the partition's routed netlist and the flow's own extraction of
it (``build/cfe_group/slow.spef``). On the release layouts that pairing
of the flow's partition extraction with the top's sign-off extraction
gives every figure of ``make clock-skew`` to the picosecond (0.563,
1.247, 0.518, 0.540, 0.483, 0.495 ns).

4. Partition leaf groups (``flow/clock_leaves.tcl``). Every leaf group
   of ``core_clk`` whose mean arrival lies more than 0.2 ns before the
   latest group's gets a buffer between its driver and its own pins, of
   the driver's size where the driver is a buffer (``buf_2`` behind a
   gate); a further one only while the last one moved the group less
   than twice its distance to the target, and one that takes its group
   past the latest group comes out again. A first form, with the buffer
   ahead of the driver, delayed every branch below that driver and read
   0.567 ns; a second, with ``buf_2`` cells everywhere, 0.461 ns, the
   latest pin then a register behind a ``buf_2`` that overshot. The
   kept form put 273 buffers in. Tree stage: spread 0.387 to 0.182 ns,
   setup -0.318 to -0.030 ns, the partition alone 0.546 to 0.352 ns.
   It was routed at 4 threads in the scratch build: setup +0.819 ns and
   hold +0.037 ns after routing, against +0.560 and +0.041 ns in the
   release build's route, arrival spread 0.218 ns against 0.413 ns, and
   a design area of 903,832 um2 against 897,580 um2 (0.7% more). With
   that partition inside the release build's top (noyon_cfe_signoff_12's
   netlist and extraction) the flat figures read 0.431 ns in each
   partition, 0.447, 0.470, 0.261 and 0.422 ns on the sample clocks, and
   still 1.247 ns across the levels, which the top's registers set.
5. Top leaf groups, with attempts 2 and 4. The same leaf balancing at
   the top on ``core_clk``, after the gated branches and before the
   partition pins, the partitions left out: 1,295 buffers, but the top's
   spread only fell to 0.369 ns and the figure across the levels to
   0.846 ns. The partition pin buffers, put in after the balancing, took
   the pins' load off nets of the top's tree and moved the cluster slot
   branches on those nets from 3.697 to 3.509 ns (a report after each
   step of the stage showed it).
6. Pin buffers first, with attempts 2, 4 and 5
   (``PARTITION_PINS_FIRST``). The pin buffers go in before any
   balancing, and the pin delays after it. The top's spread fell to
   0.219 ns and the figure across the levels to 0.830 ns, whose early
   end was then the clock pin of the top's SRAM ``slice_buffer[1]``,
   which the leaf step had left out with the partitions. With the top's
   SRAMs taken into the leaf groups (only the partitions left out,
   ``CLOCK_LEAF_SKIP = cfe_group``), 1,397 buffers went in and every
   figure met its target at the tree stage:

.. code-block:: text

   PASS core_clk skew in u_group0              0.438 ns (at most 0.50)
   PASS core_clk skew across levels            0.732 ns (at most 0.80)
   PASS core_clk insertion                     4.180 ns (at most 5.10)
   PASS smp_clk0 skew                          0.259 ns (at most 0.50)
   PASS smp_clk1 skew                          0.259 ns (at most 0.50)
   PASS smp_clk2 skew                          0.259 ns (at most 0.50)
   PASS smp_clk3 skew                          0.259 ns (at most 0.50)
   slow  setup   -0.367 ns  hold    0.120 ns   (tree stage)
   fast  setup    1.261 ns  hold    0.037 ns

==============================  ========  =========  =========  =========
figure                          baseline  attempt 4  attempt 5  attempt 6
                                          (release
                                          top)
==============================  ========  =========  =========  =========
core_clk across the levels      1.084     1.247      0.846      0.732
core_clk in each partition      0.563     0.431      0.438      0.438
smp_clk0 to smp_clk3 (worst)    0.610     0.470      0.416      0.259
core_clk insertion              4.352     4.407      4.144      4.180
top core_clk spread (stage)     0.763               0.369      0.219
setup, slow (stage)             -0.320              -0.367     -0.367
==============================  ========  =========  =========  =========

Attempt 4's column is the routed partition inside the release build's
routed top; the others are tree stage figures of the top.

Attempts 4 to 6 ran in a scratch build on a machine that was later shut
down, and their code and logs went with it. The figures above were read
from those logs while the runs went on. A sign-off of attempt 4's routed
partition at 4 cores passed every check but ``record``, whose figures
differ from the recorded ones as expected (power 66.54 against 64.51 mW,
setup +0.912 against +0.629 ns).

Attempt 6 routed
----------------

The top of attempt 6 was built past its tree stage in the same scratch
build, at 8 threads, on attempt 4's partition. Global route after repair
read -0.450 ns (-0.545 ns in the release build), detailed routing ended
with 0 violations, and the routed extraction read setup -0.321 ns and
hold +0.007 ns at the fast corner. The spread of the top's own
``core_clk`` registers grew from 0.219 ns at the tree stage to 0.352 ns
after routing, so the figure across the levels will lie above the tree
stage's 0.732 ns on the routed layout, by how much was not measured. The
ECO of that build was routing when the machine was shut down. No ECO
result, sign-off, flat timing or skew check of that top exists.

The code written again
----------------------

The change of attempts 2 to 6 was written again against commit 9842ad6
and stands in ``runs/noyon_cfe_clock_skew.patch``, with the settings in
the level files. It replaces the patch of attempt 2, which it contains.
New files are ``flow/clock_leaves.tcl`` (the leaf groups),
``flow/clock_branches.tcl`` (the gated branches of attempt 2) and
``flow/clock_common.tcl`` (procedures that both share with
``flow/partition_clocks.tcl``). It was run at 4 threads in a scratch
clone of 9842ad6, the partition to its views and the top to its tree
stage. On the partition it reproduces attempt 4's buffers and arrivals
exactly, though not its tree stage setup:

.. code-block:: text

   clock leaves: core_clk latest group 2.371 ns, earliest from 1.971 to 2.174 ns, 261 of 962 groups delayed
   clock leaves: 273 buffers, 0 taken out

==============================  ==========  =============  ===============
partition tree stage            baseline    attempt 4      written again
==============================  ==========  =============  ===============
leaf buffers                    0           273            273
core_clk register spread        0.387       0.182          0.182
core_clk skew, partition alone  0.546       0.352          0.352
setup, slow                     -0.318      -0.030         -0.191
hold, slow and fast             0.115,                     0.168,
                                0.043                      0.046
==============================  ==========  =============  ===============

The sample clock is not balanced by this step, but its skew alone rose
from 0.237 to 0.310 ns, still inside 0.5 ns. The worst setup path at the
tree stage ends at ``hit_queue.empty``, as at placement, and the
difference from attempt 4's -0.030 ns was not traced.

Routed at 4 threads in the same clone (route stage 2,404 s), the
partition written again reads as attempt 4 did, against the release
build's route (cfe_group_signoff_9's layout):

==============================  ==========  =============  ===============
partition routed                release     attempt 4      written again
==============================  ==========  =============  ===============
setup, slow                     +0.560      +0.819         +0.683
hold, fast                      +0.041      +0.037         +0.041
core_clk register spread, slow  0.413       0.218          0.212
design area, um2                897,580     903,832        903,838
==============================  ==========  =============  ===============

The top, placed on that partition's views, reached its tree stage with
884 leaf buffers where attempt 6 had 1,397, and met every skew target
there again, with the same figure across the levels. The measurement is
that of the round, ``make clock-skew``'s script in ``func`` mode on the
tree stage database written out with estimated parasitics, beside the
partition's routed netlist and its own extraction:

.. code-block:: text

   clock leaves: core_clk latest group 4.072 ns, earliest from 3.741 to 3.872 ns, 868 of 1656 groups delayed
   clock leaves: 884 buffers, 0 taken out
   core_clk skew in u_group0 0.428
   core_clk skew across levels 0.732
   core_clk insertion 4.333
   smp_clk0 skew 0.399
   smp_clk1 skew 0.252

==============================  ==========  ===============
top tree stage                  attempt 6   written again
==============================  ==========  ===============
leaf buffers                    1,397       884
core_clk across the levels      0.732       0.732
core_clk in each partition      0.438       0.428
smp_clk0 to smp_clk3            0.259       0.399, 0.252,
                                            0.252, 0.252
core_clk insertion              4.180       4.333
setup, slow                     -0.367      -0.333
hold, slow and fast             0.120,      0.174,
                                0.037       0.038
==============================  ==========  ===============

The rewrite was not routed. Where it differs from the lost code is not
known beyond these figures.

Not run
-------

No ECO, sign-off or flat check of attempt 6's routed top was completed,
so whether it meets 0.8 ns across the levels after routing is not known,
and its routed spread says that the tree stage figure is optimistic. The
register delay of attempt 1 did not act in the flow run, where every
sample clock pin met its target after the pin buffer, and was tried only
on the baseline tree database. The in-partition figure of the release
layout needs the partition rebuilt with the leaf groups, which changes
its sign-off figures and the top's views, so it waits for the next
rebuild of both levels.
