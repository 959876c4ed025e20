Group lists in the slice buffer: bench, placement and tree
=========================================================

The merge used to wait on every included input without a record until
its head time passed the candidate record, and a quiet input's head time
is its watermark, up to 85 samples behind the newest sample. A busy
group's records then stayed in its partition hit queue, and those beyond
the 16 of that queue and the merge's head register were dropped in the
partition, counted in no trailer (case B7 of the design review). The
repair (commit 0fe93a5) takes each record of the open slice as it
arrives into a time-ordered list of its group and lets clustering merge
the four lists as it reads the slice.

Bench
-----

Three stimuli were added to the top bench run ``spikes``: 13 slices with
one group at 17 records in the first 80 samples and 24 more at samples
80 to 118 while the other groups are quiet or light, and a slice 13 of
256 records, each a cluster of its own, spread unevenly over the groups.
On commit 2e02a17 the run failed on exactly these 14 slices:

.. code-block:: text

   uneven records at the full rate: the frame of slice 45 holds 245 clusters and 245 hits and counts 0 dropped, expected 256, 256 and 0
   burst behind quiet watermarks: the frame of slice 48 holds 38 hits and counts 0 dropped, expected 47 and 0
   BENCH FAIL spikes: 14 model mismatches, 15 port errors

With the repair every top run passes (``signoff run --only
design,bench``), and the coverage and mutant checks give 99.53% of lines,
98.48% of branches, and 29 of 30 and 20 of 20 mutants.

=======================  ===============  ==================
slices of ``spikes``     commit 2e02a17   commit 0fe93a5
=======================  ===============  ==================
41 hits, three quiet     32 to 36         41
47 hits, one quiet       37 to 42         47
uneven slice 13 (256)    245              256
=======================  ===============  ==================

Beyond the sustained rate the merge now keeps the first 256 records to
arrive. The run ``review`` fills three slices beyond it, and its frame of
slice 43 then held 16 clusters against the model's 17, so such a frame
and the next are compared by slice number and hit count alone (6 frames
of that run).

Placement
---------

The first placement of the repaired top (a working tree before commit
0fe93a5) read -1.208 ns on 101 paths from
the group state synchronizers through the close decision to the slice
buffer's data pins, because the close wrote the pending records in the
cycle in which it was decided. The flush now starts one cycle later, and
the pop no longer waits on the close request, which could never find a
record to pop. The second placement (41,825 cells after synthesis
against 37,407) read +0.152 ns.

Tree stage
----------

The tree stage on that placement read worse clock trees than release
build 6, and the route was stopped during global routing:

.. code-block:: text

   core_clk   slow  registers  9523  insertion 4.874 ns  spread 1.129 ns
   cfg_clk    slow  registers   171  insertion 4.860 ns  spread 2.913 ns

The placer had put the config unit and about 110 core registers of the
control unit (group state synchronizers and alignment counters) into the
south strip beside the group clock units, 1,700 um below the top region.
The strips keep other cells out only by a density penalty. The floorplan
now places these cells, and the group clock units' command registers on
``cfg_clk``, in a region over the top region (``TOP_REGISTERS``). With
the config unit at first in a region of its own above the east
partition, its FIFO's read side reached the control registers through
-1.155 ns of wire, so it now shares the top region.

=======================  ==========  ===============  =============  ==============
tree stage               build 6     first placement  config above   config in the
                                                      east partition top region
=======================  ==========  ===============  =============  ==============
core_clk insertion       3.954 ns    4.874 ns         4.522 ns       4.522 ns
core_clk spread          0.785 ns    1.129 ns         0.779 ns       0.749 ns
cfg_clk spread           0.112 ns    2.913 ns         0.670 ns       0.234 ns
hold buffers             2,891       4,116            3,699          3,687
setup (slow)             -0.500 ns   -0.870 ns        -1.155 ns      -1.161 ns
=======================  ==========  ===============  =============  ==============

The worst setup path of the last tree stage still runs from the config
FIFO's read pointer at the east edge, where the placer keeps the config
unit by its pins, to the register bus data at the top region's centre,
through a single-size ``a221oi_1`` that takes 1.33 ns on a long wire.
Release build 6 had the config unit near the centre. The route stage
was started on this tree stage (run noyon_cfe_route_12, commit 228884c),
with the ECO to repair that path by resizing as it did in release
builds 5 and 6. Global routing ended without overflow (42.87% of the
resources used, against 34.30% in release build 6) at -1.261 ns of
setup and -0.177 ns of hold, and the setup repair then stopped:

.. code-block:: text

   [ERROR ODB-0372] Attempt to disconnect iterm _32411_/C of dont_touch net net29909
   Error: route.tcl, 86 ODB-0372

The route stage holds the nets that run across the partitions out of
repair, since a buffer that the resizer puts over a partition cannot be
legalized within its reach. The stop was first read as one in hold
repair, and commit 620860e released the held nets for hold repair; run
noyon_cfe_route_13 on it ended with the session during global routing,
and run noyon_cfe_route_14 (commit 6b40ba3) stopped at the same line,
after the same global route, before hold repair had begun. The stop is
in setup repair: a pin swap on ``_32411_``, an ``sg13g2_nand3b_1``,
moved its input pin ``C`` off the held net ``net29909``. The ECO stage
already repairs setup without pin swaps for another reason, and the
route stage now does the same while nets are held (commit aed1431),
which also takes back the release of 620860e.

Density of the top region
-------------------------

The gate itself should not have been on a net across the partitions.
``_32411_`` (in the path from ``group_aligned`` to the input queues'
clock gates, -1.093 ns at the tree stage) sat at y 45 um in the south
strip, and each of its four pins connects to the top region,
1,700 um away:

.. code-block:: text

   == _32411_ sg13g2_nand3b_1 at (1451, 45)
     B net29683: {wire29690/X (1453, 1750)}
     C net29909: {rebuffer31802/A (1428, 42)} {wire29916/X (1418, 1746)}
     Y _04172_: {place27162/A (1177, 38)}          (place27161 at (989, 49) drives the top region)
     A_N net29645: {wire29652/X (1484, 1761)}

The config FIFO's read path was alike: its ``a221oi_1`` (1.33 ns), the
inverter before it and the register bus multiplexer sat at y 26 to
57 um. The top region's rows hold 1.95 mm2 outside the macros and
their halos, and its placed cells take 1.02 mm2 (release build 6 had
fewer cells). At a target density of 0.42 the global placer aims at
0.82 mm2 there, and it spread cells over the south strip and the
channels, where the partitions' edges leave room: 1,789 cells
(32,385 um2) were placed below the top region. At 0.50, which the
placer's routability mode raised to 0.538, 847 cells (18,465 um2) are
there: the port buffers, the group clock units and a few gates. With the
density at 0.50 (commit aed1431) the placement reads:

=======================  ==============  ==============
placement                density 0.42    density 0.50
=======================  ==============  ==============
cells below top region   1,789           847
worst setup (slow)       -0.623 ns       +0.314 ns
=======================  ==============  ==============

The worst groups at 0.50 are ``up_ready`` to ``up_data`` and the
clustering unit's own paths, each at +0.31 to +0.39 ns.

Tree stage at density 0.50
--------------------------

Run noyon_cfe_route_15 (commit aed1431, 8 threads) built the tree on
that placement: setup -0.744 ns (TNS -0.885 ns) and hold +0.026 ns with
3,846 hold buffers, against -1.161 ns at density 0.42. The clocks read
worse at the registers of the top than in run noyon_cfe_route_12:

.. code-block:: text

   core_clk   slow  registers  9523  insertion 4.706 ns  spread 0.998 ns
   cfg_clk    slow  registers   171  insertion 2.600 ns  spread 0.599 ns
   smp_clk0   slow  registers    35  insertion 2.239 ns  spread 0.009 ns
   smp_clk1   slow  registers    35  insertion 1.965 ns  spread 0.014 ns
   smp_clk2   slow  registers    35  insertion 2.050 ns  spread 0.017 ns
   smp_clk3   slow  registers    35  insertion 1.979 ns  spread 0.020 ns

The project's clock skew script, run on the tree stage's netlist with
placement parasitics written by the flow (``estimate_parasitics
-placement -spef_file``) and the partition's routed netlist and
extraction, reads 1.443 ns across the levels, 0.576 ns on ``smp_clk0``
(0.521, 0.495 and 0.517 ns on the others) and a ``cfg_clk`` insertion of
2.749 ns against its budget of 2.7 ns, all worse than release 1.0. These
figures come before routing and are not the sign-off's:

- Across the levels the late end is ``slice_drops[0]`` to ``[7]``
  (4.75 to 4.98 ns, against 4.64 ns for the latest other register).
  They sit on the merge's gated clock, whose subtree the builder spread
  from the gate at x 1,427 um west to x 850 um, and whose leaf buffers
  for these registers the tree stage then moved to their registers' centre at
  x 2,440 to 2,500 um (``flow/clock_twins.tcl``): five nets of that
  subtree now span 1,456 to 1,844 um, and one ``sg13g2_buf_8`` stage
  over such a net takes 0.84 ns. The early end is the clustering unit's
  ``joined_value`` registers behind their own clock gate (3.49 ns).
- ``cfg_clk`` is late at the config unit's group reset synchronizers
  and the group clock units' ``run_stop`` registers near the west edge,
  behind an 897 um net of the register tree.
- On ``smp_clk0`` the partition's sample registers (2.676 ns) are
  0.576 ns behind the group clock unit's registers in the strip
  (2.100 ns), 0.05 to 0.08 ns more than on the other sample clocks.

The route stage was left to run on this tree, since a new tree could not
be routed, repaired and signed off within the session; the skew of the
routed layout is measured by ``make clock-skew`` after its sign-off.

Route stage
-----------

Run noyon_cfe_route_15 routed globally without overflow at -1.125 ns,
repaired to -0.290 ns (TNS -0.313 ns, hold +0.008 ns), and took four
router sessions, the last three after antenna diodes, to 0 violations
(11,640 s at 8 threads). On the route stage's own extraction:

.. code-block:: text

   slow  setup   -0.533 ns  hold   -0.160 ns
   fast  setup    1.477 ns  hold   -0.081 ns
   core_clk   slow  registers  9523  insertion 4.462 ns  spread 0.713 ns
   cfg_clk    slow  registers   171  insertion 2.223 ns  spread 0.381 ns

The project's clock skew script on the routed netlist and that
extraction, with the partition's routed netlist and extraction, reads
far better than the tree stage's placement estimate:

.. code-block:: text

   FAIL core_clk skew in u_group0              0.563 ns (at most 0.50)
   FAIL core_clk skew across levels            1.024 ns (at most 0.80)
   PASS core_clk insertion                     4.752 ns (at most 5.10)
   FAIL smp_clk0 skew                          0.507 ns (at most 0.50)
   PASS smp_clk1 skew                          0.492 ns (at most 0.50)
   PASS smp_clk2 skew                          0.455 ns (at most 0.50)
   PASS smp_clk3 skew                          0.495 ns (at most 0.50)
   PASS cfg_clk insertion                      2.354 ns (at most 2.70)

Across the levels the late end is now a partition's register (4.752 ns)
and the early end the clustering unit's ``joined_value`` registers
(3.520 ns). On each sample clock the early end is its group clock unit's
registers in the south strip (1.844 to 2.105 ns) and the late end the
partition's sample FIFO (2.339 to 2.612 ns).

The ECO was started on this route with three additions to its shift
session, made while the route ran from what the tree stage showed
(commits 50a1c4a, ec6d958, 0a9a798): a leaf buffer for clock pins more
than 400 um from their clock driver, a repeater halfway to a clock
buffer more than 1,000 um from its driver, and one ``sg13g2_buf_16``
ahead of each sample clock's register tree at the top. The first also
counts the inputs of antenna diodes as clock pins, so on this route
nine of its 14 leaf buffers drive an antenna diode, four of them a diode
alone (``ANTENNA_3608``, ``ANTENNA_1371``, ``ANTENNA_3501`` and
``ANTENNA_3560`` first of their
groups); the diode then guards the new net, not the net it was put on,
and the ECO's router session repairs antennas again on the nets it
routes. This is a weakness of the step, left in the layout.

ECO
---

Run noyon_cfe_eco_18 (flow inputs of commit 0a9a798) on the route of
noyon_cfe_route_15. Its shift session added the 14 clock leaf buffers,
5 repeaters and 4 register tree repeaters above, took the shift mode
from 304 endpoints under 0.05 ns of hold or removal slack to none, and
changed 813 nets. Its functional session added 789 cells and resized
38, with the three registers of ``ECO_EARLY_CLOCK`` clocked 1.13 to
1.14 ns early as before; on Steiner estimates for the changed nets it
ended at -0.187 ns of setup (one endpoint) and +0.080 ns of hold, and
took the wires off 1,234 nets. Its first router session had routed them
to 0 violations and found 35 nets over the antenna rules, and was
routing again after antenna repair when the session that ran it ended,
which stopped the run; it left no routed database. Its functional
result (``eco_placed.odb``) was kept and read again with the extraction
of the route stage; that read gives no setup figure of the ECO, since
the nets that the ECO changed keep their old extraction there, but the
hold of the SRAM inputs at the fast corner stands: 12 of the 718 input
pins were under 0.10 ns, 29 under 0.15 ns and 45 under 0.20 ns, all of
``u_framer.cluster_buffer``, with at least 3.312 ns of setup slack on
any SRAM input at the slow corner.

Second ECO
----------

Two changes went into the ECO before it ran again on the same route:

- The clock leaf step skips the inputs of antenna diodes (commit
  d10524c), so that a leaf buffer serves only registers and clock gates.
- The SRAM inputs are held to 0.20 ns of hold at the fast corner by a
  delay cell beside each pin that misses it (commit ec34aba,
  ``ECO_MACRO_HOLD_MARGIN``). Release build 6's router session took
  ``u_slice_store.slice_buffer[1].memory.macro/A_DIN[39]`` from
  +0.080 ns to -0.038 ns through a clock buffer's routed load, and the
  SRAM inputs above stood at the ECO's own margin of 0.08 ns; 0.20 ns is
  that margin and the 0.118 ns that the router took, rounded up.

Run noyon_cfe_eco_19 (flow inputs of commit ec34aba) ran inside
``make signoff SIGNOFF_ARGS=--record``, with the partition's sign-off
beside it. Its shift session added 9 clock leaf buffers (none for a
diode now), 5 repeaters and the 4 register tree buffers, 411 cells in
all. Its functional session added 899 cells and resized 38; 145 of its
148 delay cells sit at SRAM inputs. It ended at -0.187 ns of setup on
one endpoint and +0.080 ns of hold on estimates, and took the wires off
1,270 nets. The router session took 5,960 s, with two antenna rounds,
and ended with 0 violations. On its own extraction it read:

.. code-block:: text

   slow  setup   -0.209 ns  hold   -0.073 ns
   typ   setup    0.749 ns  hold   -0.032 ns
   fast  setup    1.302 ns  hold   -0.012 ns

- Setup missed at three endpoints: ``u_cluster.store_value[72]``
  (-0.209 ns, launched on the cluster unit's gated clock
  ``added_clk`` through a ``sg13g2_buf_2`` driving 14 pins and
  0.433 pF), ``up_data[7]`` (-0.198 ns, from the port ``up_ready``) and
  ``u_cluster.target[13]`` (-0.091 ns, a ``sg13g2_nand4_1`` driving
  0.127 pF with 2.27 ns of slew).
- Hold missed at the registers ``slice_counts[22]``, ``[18]`` and
  ``[26]`` at every corner (-0.073 ns at slow): the new leaf buffers
  ``eco_clock_leaf_5`` to ``_7`` clock them later than the merge's
  ``group_count`` registers that feed them, and the ECO had timed those
  clock nets on estimates.
- The shift session's delay cell ``eco_shift_delay_135374`` drove
  0.35 pF against its limit of 0.30 pF, on a net from a reset input
  near the south edge to reset synchronizers 1,700 um north. Its net
  crosses the partitions' rows, so the functional session's repairs
  held it.
- The SRAM inputs met hold at every corner.

The sign-off was stopped there, since it could not pass.

Last repairs on the routed ECO database
---------------------------------------

A new stage (``flow/eco_fix.tcl``, ``flow/eco_fix_route.tcl``, commits
13b019f to 94ce43e) repairs what the router
session leaves, on that session's extraction: repair_design,
repair_timing for setup with a margin of 0.10 ns and for hold with the
ECO's 0.08 ns at every corner, then the next size or a buffer for a
driver still over its load limit, with the nets across the partitions
released for that step. It routes the changed nets with the level's
antenna rounds. Its first run stopped with signal 11 at the first
resize, in the global router's callback
(``GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``); with
``global_route -start_incremental`` ahead of the repairs it ran. On the
route of noyon_cfe_eco_19 it resized 13 cells, added 165 delay cells
for hold and one ``sg13g2_buf_4`` beside the delay cell above, and
ended at +0.009 ns of setup and +0.080 ns of hold with no pin over its
slew or load limit, on estimates for the 352 nets that it changed
(run noyon_cfe_eco_fix_1, flow inputs of commit 94ce43e). Its router
session took 3,263 s with three antenna rounds and ended with 0
violations, and on its own extraction it reads:

.. code-block:: text

   slow  setup    0.014 ns  hold    0.224 ns
   typ   setup    0.949 ns  hold    0.129 ns
   fast  setup    1.437 ns  hold    0.067 ns

with no pin over its slew or load limit. The repairs of this stage
repeat the ECO's closing steps (the wires taken off the changed nets,
the router session's end) in files of their own, since the ECO's
scripts are inputs of this layout's ECO.

Sign-off of that layout
-----------------------

``make signoff SIGNOFF_ARGS=--record`` on commit 94ce43e (the layout
of runs noyon_cfe_eco_19 and noyon_cfe_eco_fix_1): the partition ends
SIGNOFF PASS. The top's sign-off fails one check, its slack:

.. code-block:: text

   FAIL  slack        41 of 42 items passed, 2466 s
         fail setup/func/slow_1p08V_125C: -0.013566 ns (at least 0), up_ready to
         u_uplink.count[1]$_DFF_PN0_/D; 2 of 20491 endpoints miss, by 0.01744 ns in all

The second endpoint is ``up_data[7]`` (-0.004 ns). Both paths start at
the port ``up_ready``, whose budget leaves 2.6 ns of the cycle, and
carry hold delay cells: ``hold35444`` (``sg13g2_dlygate4sd3_1``,
0.718 ns) and ``hold35453`` (``sg13g2_dlygate4sd2_1``, 0.428 ns). The
flow's own extraction read +0.014 ns on the same layout. A separate
timing session on the sign-off's parasitics reads the hold slack of
every endpoint fed by ``up_ready`` at the fast corner at +0.23 to
+0.40 ns, +0.398 ns at ``u_uplink.count[1]`` and +0.301 ns at
``up_data[7]``, so the delay cells hold more than those endpoints need.
Its worst hold is +0.100 ns at the fast corner in both modes. LVS,
antennas, routing, parasitics, electrical, clocks, IR, crossings,
benches, coverage, mutants and DRC with all extra rules (6,176 s) pass;
the verdict is SIGNOFF FAIL (run noyon_cfe_signoff_19), and the
partition's SIGNOFF PASS (run cfe_group_signoff_12, DRC 2,219 s). The
figures that ``--record`` wrote to ``runs/signoff.csv`` were not kept,
since the top failed; that file still holds release build 6's.

The own checks of the same ``make signoff``: four-state, scan shift
(39 of 39 chains at the top, 8 of 8 in the partition), restart (12 of
12 runs, 5.13 to 5.94 sample clocks), reset and channel width
(49.92 um) pass. Flat timing in the functional mode reads setup
-0.076 ns at ``u_uplink.count[1]`` at the slow corner and no miss at
the fast corner (hold +0.041 ns on ``core_clk``, +0.065 ns and more on
the sample clocks, removal at least +0.304 ns); in scan shift it reads
no miss at either corner (hold +0.224 ns at slow and +0.041 ns at fast,
removal at least +0.205 ns at fast). Clock skew in the
functional mode (first run by hand on the same files; the make target
then read the same 5 misses):

.. code-block:: text

   FAIL core_clk skew in u_group0..3         0.563 ns (at most 0.50)
   FAIL core_clk skew across levels          1.273 ns (at most 0.80)
   PASS core_clk insertion                   4.877 ns (at most 5.10)
   PASS smp_clk0 / 1 / 2 / 3 skew            0.233 / 0.402 / 0.233 / 0.403 ns
   PASS sample clock insertion               2.338 to 2.612 ns (at most 4.60)
        cfg_clk skew                         0.615 ns
   PASS cfg_clk insertion                    2.397 ns (at most 2.70)

In scan shift it reads the same figures. The IR share check passes
(worst rail with the partition 0.195% on VDD and 0.187% on VSS against
3%; the top alone 0.118%). ``make handoff-check`` reads the top back from the
hand-off views with 0 misses in both modes. ``make signoff`` ended
with exit status 2: the top's sign-off and ``checks-signoff`` (flat
timing and clock skew) failed, the partition's sign-off, the hand-offs
and ``checks-netlists`` passed.

The route stage had read 1.024 ns across the levels; the ECO's leaf
buffers and repeaters take it to 1.273 ns, against release 1.0's
1.247 ns, while the sample clocks improve on release 1.0's 0.540 ns.

The last ECO stage now takes the hold delay cells out of the paths under
its setup margin before its repairs, as the ECO's functional session
does, and hold repair puts back what each endpoint needs (commit
60cfdfd). In a trial on the same input (a clone of commit 60cfdfd with
this build's files), repair_design then stopped with EST-0104
(inconsistent parasitics state). With the removal first (commit
c5eda35) it stopped the same way, and with every net estimated again and
the extraction read back after the removal (commit c9ad724) it ran: 13
hold delay cells came out, hold repair put 7 delay cells back at the
``up_data`` registers and ``u_merge.group_first[8]``, and the repairs
ended at +0.003 ns of setup and +0.080 ns of hold on estimates, against
+0.009 ns without the removal. On the flow's extraction those
``up_data`` endpoints need the delay (+0.033 to +0.036 ns of hold once
the cells were out), while the sign-off's extraction read +0.30 ns and
more with them in; the two extractions differ there by about 0.03 ns
in setup and more in hold. Since the removal did not raise the setup
slack, the trial was stopped before its router session, and the stage
is back to its form of commit 94ce43e, which built this layout. No fix
of the two setup misses has run.

Rebuild on a new machine
------------------------

The machine that held the build folder of the layout above was
replaced, so every stage of both levels ran again from the committed
files into an empty ``build/`` folder, with the top now pinned at 14
threads in place of 8 (commit 6f844ea) and the ECO's wire removal in
one procedure that the ECO and its last stage share (commit 8466f09,
no change in what either does). Every figure that the stages print
equals that of the runs above:

.. code-block:: text

   stage                          figure                               time
   partition route (14 threads)   slow +0.560 / +0.207 ns,             482 s
                                  fast +2.477 / +0.041 ns
   top placement                  setup +0.314 ns                      242 s
   top tree                       -0.744 ns, hold +0.026 ns            310 s
   top route (run noyon_cfe_route_16)  -0.533 ns, hold -0.160 ns,    6,510 s
                                  0 router violations
   ECO shift and functional       411 and 899 cells added,             754 s
   sessions                       -0.187 / +0.080 ns on estimates
   ECO router session             -0.209 ns, hold -0.073 ns,         2,827 s
   (run noyon_cfe_eco_20)         0 violations

The partition's route picture came out byte for byte the same as the
committed one. At 14 threads the top's route stage took 6,510 s against
11,640 s at 8, and the ECO's router session 2,827 s against 5,960 s.

Last ECO stage with shorter delay cells and one clock pin moved
---------------------------------------------------------------

A probe of the top's tree stage on placement estimates read the hold of
``u_uplink.count[1]`` from ``up_ready`` at the fast corner at +0.073 ns
with the flow's three corners and the constraints read before the
parasitics, and at +0.067 ns with the fast corner alone and the
constraints read after them, as the sign-off reads them: the two ways of
timing agree there, and the port paths took their delay cells
(``hold35444`` and the others) only in the route stage's repairs.

Two steps now run in the last ECO stage ahead of its repairs (commits
e40cc59 and 7346dfe):

- A hold delay cell on a path under the stage's setup margin steps down
  the ladder ``sg13g2_dlygate4sd3_1``, ``sg13g2_dlygate4sd2_1``,
  ``sg13g2_dlygate4sd1_1`` while the hold slack through it stays at the
  ECO's margin (0.08 ns, 0.20 ns where the path ends at an SRAM input)
  at every corner.
- A register of the top clocked later than the partitions' latest
  register (4.80 ns at the slow corner) takes its clock from the clock
  net of the latest register of its clock gate within 250 um that
  arrives at least 0.02 ns before that, and the clock buffers left
  without a load come out. On the routed ECO database the project's
  clock skew script (``scripts/clock_skew.tcl`` on ``eco_routed.v`` and
  the ECO's extraction with the partition's) read 1.279 ns across the
  levels, with ``slice_drops[2]`` at 4.884 ns the late end behind an ECO
  repeater and a leaf buffer of its own, the partitions' latest
  register at 4.798 ns, ``slice_drops[4]`` to ``[7]`` at 4.787 ns and
  the clustering unit's ``joined_value`` registers the early end at
  3.552 ns.

A trial of the stage on the routed ECO database (run by hand into a
scratch folder) moved ``slice_drops[2]`` to the leaf net of
``slice_drops[10]`` (4.554 ns on estimates, 228 um away) and took out
``clkbuf_5_7_0_u_merge.slice_clk_twin_twin_twin`` and
``eco_clock_repeater_234973``; its first form stopped with EST-0104 in
repair_design after these edits, and the estimator is now set up again
after them. It stepped 12 of 13 delay cells on paths under 0.10 ns down
from ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1``, among them
``hold36152`` on the path to ``u_uplink.count[1]`` (hold through it
+0.139 ns) and ``hold35453`` on the path to ``up_data[7]`` (+0.140 ns),
and its repairs ended at +0.009 ns of setup and +0.080 ns of hold on
estimates. The worst setup endpoint on estimates is then
``slice_read_data1[0]``, from the SRAM ``slice_buffer[1]`` whose clock
pin arrives at 4.791 ns, against 3.905 ns at the register.

In ``make signoff SIGNOFF_ARGS=--record`` at commit 7346dfe the stage
ran as in the trial (run noyon_cfe_eco_fix_2): the same clock move and
delay cell steps, 166 cells added and 14 resized, +0.009 ns of setup and
+0.080 ns of hold on estimates. Its router session ended with 0
violations, and on its own extraction it reads:

.. code-block:: text

   slow  setup    0.010 ns  hold    0.225 ns
   typ   setup    1.011 ns  hold    0.130 ns
   fast  setup    1.483 ns  hold    0.057 ns
   core_clk   slow  registers  9523  insertion 4.512 ns  spread 1.172 ns

The project's clock skew script on that extraction (``eco_fixed.v``
and ``eco_fix_end_slow.spef``, with the partition's routed netlist and
extraction) reads 1.035 ns across the levels, 0.563 ns in each
partition and 0.233 to 0.403 ns on the sample clocks, with the core
clock's insertion at 4.798 ns; these come from the flow's extraction,
not the sign-off's.

The partition's sign-off in that ``make signoff`` ends SIGNOFF PASS
(run cfe_group_signoff_13, DRC 2,287 s on 4 cores), with every figure
that it records as in run cfe_group_signoff_12 (setup +0.629 ns, hold
+0.061 ns, 64.515 mW). Once the top's sign-off had written its
extraction, the own checks that read it were run by hand on the same
files, beside the rest of the sign-off (``scripts/flat_timing.tcl`` and
``scripts/clock_skew.tcl`` with their default inputs):

.. code-block:: text

   flat timing   func slow   0 misses  setup core_clk +0.010 ns
                 func fast   0 misses  hold core_clk +0.041 ns
                 shift slow  0 misses  hold core_clk +0.225 ns
                 shift fast  0 misses  hold core_clk +0.041 ns, removal at least +0.072 ns (cfg_clk)
   clock skew    func        core_clk 1.035 ns across the levels, 0.563 ns in each partition,
                             insertion 4.798 ns; smp_clk0 to 3 0.233 / 0.402 / 0.233 / 0.403 ns;
                             cfg_clk insertion 2.397 ns

The top's sign-off in the same ``make signoff`` (run
noyon_cfe_signoff_20) fails four checks, three of them here:

.. code-block:: text

   FAIL  slack        42 of 43 items passed, 1588 s
         fail pending/*: nothing fails under the pending row noyon_cfe:slack: remove the row
   FAIL  routing      4 of 5 items passed, 2808 s
         fail rules/Metal_Spacing/TopMetal2: 2 in .../routing/violations.txt: net34060 and reg_data[11]
         at 1279.200 1747.800 um, net34060 and reg_data[11] at 1280.840 1747.800 um
   FAIL  clocks       38 of 40 items passed, 2911 s
         fail slew/func/typ_1p20V_25C: 259.84 ps (at most 150), slice_drops[13]$_DFF_P_/CLK; 5 of 9834 pins over
         fail slew/shift/typ_1p20V_25C: 259.84 ps (at most 150), slice_drops[13]$_DFF_P_/CLK; 5 of 9834 pins over

- Slack: every timing item passes. The worst setup is +0.0859 ns at
  ``slice_read_data1[0]`` from the SRAM ``slice_buffer[1]`` and
  +0.0898 ns at ``up_data[7]`` from ``up_ready`` (-0.004 ns in run
  noyon_cfe_signoff_19), the worst hold +0.1013 ns at the fast corner,
  scan shift setup +3.745 ns at the slow corner and hold +0.1013 ns at
  the fast one. The check fails only on the pending row of the first
  layout's miss, which now covers nothing; the row is removed.
- Routing: ``reg_data[11]`` has a TopMetal2 jog at y 1,749.6 um, off the
  track grid, 1.6 um from the TopMetal2 wire of ``net34060`` at
  y 1,746 um. The last ECO stage's router session had counted 0
  violations. The same check (``drt::check_drc`` over the die) on the
  final database, run alone on 4 threads, took 112 s and names exactly
  these two nets; the stage's router session now runs it and routes the
  nets of each fault again, at most twice, and fails if a fault is left
  (commit adec7d8). That has not run yet.
- Clocks: the pins of the leaf net that ``slice_drops[2]`` joined
  (``eco_clock_leaf_net_834972``, driven by ``eco_clock_leaf_834979``, a
  ``sg13g2_buf_8`` about 500 um west of its registers) reach 259.84 ps
  of slew at the typical corner, against 150 ps. The move added a
  228 um branch to that net; the flow's typical extraction of the same
  layout reads 261.9 ps there in a timing session of its own, while
  the other leaf nets of these registers read 18 to 89 ps. Two trials
  of the stage gave the moved register a ``sg13g2_buf_8`` of its own
  beside ``slice_drops[10]``, hung on that leaf net, so that the net
  keeps its load. Made by ``insert_buffer``, it read on Steiner
  estimates ``slice_drops[2]`` at 4.827 ns with 0.064 ns of slew and
  ``slice_drops[10]`` at 4.618 ns with 0.180 ns at the slow corner; made
  in the database, ``slice_drops[2]`` at 4.700 ns with 0.028 ns and
  ``slice_drops[10]`` at 4.568 ns with 0.123 ns. In both, setup repair
  then stopped at its first move with GRT-0703 ("No segment was found in
  the routing that connects to the pin position"), with the edits ahead
  of ``global_route -start_incremental`` or after it, and with the
  wires, and in a third trial also the route guides, of the changed
  nets taken off; the direct connection of the
  committed stage runs through. The stage stays in its form of commit
  7346dfe, and no fix of the clock-pin slew has run.

The DRC with all extra rules (4,536 s) fails on the same fault alone:
``TM2.b`` (TopMetal2 space 2.0 um) at 1,279.20 1,747.80 um. LVS,
antennas, parasitics, electrical (no pin over its slew or load limit),
IR, power (299.245 mW), crossings, bench, coverage, mutants, gate
simulation, equivalence and the rest pass. The verdict is SIGNOFF FAIL
(26 passed; failed: routing, drc, slack, clocks); the figures that
``--record`` wrote to ``runs/signoff.csv`` were not kept, since the top
failed.

The own checks of that ``make signoff`` then ran in full: the netlist
checks pass (four-state, scan shift 39 of 39 and 8 of 8 chains, restart
12 of 12 with 5.13 to 5.94 sample clocks, resets, channel width
49.92 um); ``make flat-timing`` has 0 misses in both modes at both
corners, with the figures of the runs by hand above; ``make
clock-skew`` reads 1.035 ns across the levels in both modes and misses
its targets there and in the partitions (0.563 ns); ``make ir-share``
passes (0.195% on VDD, 0.187% on VSS with the partition); ``make
handoff-check`` has 0 misses in both modes (hold +0.101 ns at the fast
corner, as the sign-off). ``make signoff`` ended with exit status 2.
