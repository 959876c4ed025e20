Integration
===========

Noyon-CFE is delivered to chip integration as one hard block,
``noyon_cfe``, with a die of 3,548.16 by 2,472.12 um and its four
``cfe_group`` partitions already placed inside it. The four ADC groups lie
along its south edge, and the uplink serializer and the downlink
deserializer at its east edge. The ports and their transfers are specified
in the chapter Interface, and the floorplan and the budgets between levels
in the chapter Specification.

The layout described here is that of release build 4, one ``make
signoff`` of a clean clone of commit 9842ad6. The partition was laid out
and signed off in run cfe_group_signoff_9. The top was routed in run
noyon_cfe_route_8 and repaired on its routed database, with the notch
fill after it, in run noyon_cfe_eco_15, which reads as the earlier run
noyon_cfe_eco_13 and release build 3 rebuilt byte for byte. Its sign-off, run
noyon_cfe_signoff_15, ends SIGNOFF PASS with setup +0.192 ns and hold
+0.066 ns. Both levels are therefore signed off. The ECO of this build
differs from that of run noyon_cfe_eco_9 of an earlier release build
only by three delay cells on the reset inputs of two synchronizers and
one patch of TopMetal1, so its placement, pins and clock tree are those
of noyon_cfe_eco_9, and positions and clock figures read on that run are
named so where they stand. Positions are given in
um from the south-west corner of the die, and each measured figure names
the run that gave it.

The RTL at the head of the repository differs from that layout in the
merge and clustering only (case B7 of the chapter Design review). Its
merge takes each record of the open slice as it arrives, into a
time-ordered list per group, and clustering reads the lists in time
order, so inside a slice no record waits on another group's
watermark. The chapter Specification derives the rates without loss
and their limits. The layout of release build 4 has the
earlier merge, in which a group with no record holds the records of the
others back for up to 85 samples, and records of one group beyond the 17
that its queues then hold are dropped in its partition and counted in no
trailer. The RTL with the repair has not been laid out and signed off.

Pins
----

The pins of each interface lie on the edge that faces its neighbour. The
settings are ``PINS_*`` in ``flow/noyon_cfe.mk``, and ``flow/pins.tcl``
turns them into pin regions. The ADC pins of group N are held to the
width of partition N, ``core_clk`` and ``core_rst_n`` to a window of
40 um (``CLOCK_ENTRY_GAP``) on the north centre line, and the east pins
to the height of the top region, above the partitions. No pin lies on
the west edge. Pins are at least 2 um apart. The positions below are the
pin centres in the LEF abstract of run noyon_cfe_eco_9, and the final DEF
of the same run gives the same.

.. list-table::
   :header-rows: 1
   :widths: 30 14 12 44

   * - ports
     - edge
     - layer
     - position
   * - ``adc0_data[95:0]`` to ``adc3_data[95:0]``
     - south
     - Metal2
     - x from 54.72 to 407.52, 945.12 to 1,297.92, 1,835.52 to
       2,188.32 and 2,723.52 to 3,076.32, under partitions 0 to 3
   * - ``smp_clk0`` to ``smp_clk3``
     - south
     - Metal2
     - x = 30.72, 909.12, 1,799.52 and 2,692.32
   * - ``smp_rst_n0`` to ``smp_rst_n3``
     - south
     - Metal2
     - x = 323.52, 983.52, 1,864.32 and 2,689.92
   * - ``core_clk``, ``core_rst_n``
     - north
     - Metal2
     - x = 1,792.32 and 1,789.92, in the window from 1,754.08 to
       1,794.08
   * - ``scan_en``, ``test_mode``
     - north
     - Metal2
     - x = 3,064.32 and 3,496.32
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - north
     - Metal2
     - x from 822.72 to 3,544.32 and from 633.12 to 3,529.92
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_data[7:0]``, ``cfg_frame``
     - east
     - Metal3
     - y from 1,748.88 to 1,824.48
   * - ``up_data[31:0]``, ``up_valid``, ``up_ready``
     - east
     - Metal3
     - y from 2,147.88 to 2,257.08

The placement stage buffers each port with an ``sg13g2_buf_4``
(``PORT_BUFFER``). The sign-off's port buffer check of run
noyon_cfe_signoff_9 finds no port that meets logic without a buffer
between.

Port timing
-----------

The budgets are those of ``constraints/noyon_cfe.func.sdc`` and
``constraints/noyon_cfe.shift.sdc``. The figures are maximum delays in ns
outside the block. The minimum delay of all inputs and outputs is 0 ns
in both modes. Every port is timed with an ``sg13g2_buf_4`` as its driver
and a load of 20 fF.

.. list-table::
   :header-rows: 1
   :widths: 28 20 28 24

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``adcN_data[95:0]``
     - ``smp_clkN``
     - input 0 to 11.25 (45%), at the pin
     - input 20
   * - ``cfg_data[7:0]``, ``cfg_frame``
     - ``cfg_clk``
     - input 0 to 10 (40%), at the pin
     - input 20
   * - ``up_ready``
     - ``core_clk``
     - input 4.9
     - input 20
   * - ``up_data[31:0]``, ``up_valid``
     - ``core_clk``
     - output 4.9
     - output 20
   * - ``scan_en``, ``test_mode``
     - ``core_clk``
     - input 3.0, held at 0
     - input 20, held at 1
   * - ``scan_in[k]``, ``scan_out[k]``
     - the clock of chain k
     - 40% of that clock, 3.0 on ``core_clk`` and 10 on the others
     - input and output 20
   * - ``core_rst_n``
     - all six clocks
     - asynchronous
     - input 20 against each clock
   * - ``smp_rst_nN``
     - ``smp_clkN``, ``cfg_clk``
     - asynchronous
     - input 20 against each clock
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - asynchronous
     - input 20

The ADC and downlink budgets count from the clock edge at the block's
pin. Each of those clocks arrives with its data, so a word is valid from
its maximum delay after the edge and may change from the edge on
(minimum 0 ns). The captures meet hold against that edge at both corners
through delay cells on the input nets, because the clock reaches the
capture registers 0.4 to 2.3 ns after the pin.

Every other budget counts from the mean arrival of its clock at the
registers of the top level, as the sign-off timing of the top measures
it, and not from the clock pin.
The hand-off SDC gives that point as a ``-reference_pin`` on the register
nearest the mean. In the hand-off SDC of both modes that
``make handoff-collect`` wrote on the databases of runs noyon_cfe_eco_9
and cfe_group_signoff_6 the mean arrivals after the clock pins are
these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock
     - slow corner
     - fast corner
   * - ``core_clk``
     - 3.875 ns
     - 1.636 ns
   * - ``smp_clk0`` to ``smp_clk3``
     - 1.964 to 2.225 ns
     - 0.879 to 0.986 ns
   * - ``cfg_clk``
     - 0.900 ns
     - 0.376 ns

The uplink is timed against ``core_clk`` at that reference, not at the
``core_clk`` pin of the block. The frame register of the serializer sits
beside its line driver at the far die edge, and the wire to it is part of
its 4.9 ns. Inside the block ``up_ready`` has 7.5 - 4.9 - 0.225 = 2.375 ns
and drives only the register enables of a four-word output queue at the
east edge. ``up_data`` and ``up_valid`` leave registers that stand at the
east edge behind the port buffers, within the same 2.375 ns.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - clock
     - ``func``
     - ``shift``
     - source
   * - ``core_clk``
     - 133 MHz
     - 20 MHz
     - chip clock pad
   * - ``smp_clk0`` to ``smp_clk3``
     - 40 MHz
     - 20 MHz
     - ADC group N, with its data
   * - ``cfg_clk``
     - 40 MHz
     - 20 MHz
     - downlink deserializer

The clocks are asynchronous to each other, and the block needs no phase
relation between them in ``func``. Every crossing passes a synchronizer
or is qualified by one.
A sample clock may stop for ADC calibration while the other clocks keep
running. Such a stop must last at least 5 sample periods, and a shorter
stop is not allowed. The block then treats the group as unaligned until
it realigns after the next time-counter reset. A stop or restart command
sent while the clock is stopped takes effect when it runs again.
In ``shift`` each clock is driven at 20 MHz from its own pin, and the six
clocks must be in phase, because the reset and test inputs are timed
against each of them from the same tester edge.

The clock arrivals of this layout were read from the sign-off's timing
reports in the functional mode at the slow corner: those of the top's
own registers in run noyon_cfe_signoff_9, and those of the partition
alone in run cfe_group_signoff_6. The sign-off of the top times the
partitions by their Liberty views, so it gives no skew across the
levels. The flat figures over both levels come from ``make clock-skew``
on the netlists and extraction of runs noyon_cfe_signoff_15 and
cfe_group_signoff_9.

.. list-table::
   :header-rows: 1
   :widths: 30 14 26 30

   * - figure
     - target
     - measured
     - run
   * - ``core_clk`` insertion at the top's registers
     - 5.1 ns
     - 4.142 ns, the earliest register at 3.305 ns
     - noyon_cfe_signoff_9
   * - ``core_clk`` skew, partition alone
     - 0.5 ns
     - 0.413 ns
     - cfe_group_signoff_6
   * - sample clock insertion at the group clock units
     - 4.6 ns
     - 1.975 to 2.231 ns, with at most 0.023 ns between the registers
       of one clock
     - noyon_cfe_signoff_9
   * - ``cfg_clk`` insertion at the top's registers
     - 2.7 ns
     - 0.929 ns, the earliest register at 0.867 ns
     - noyon_cfe_signoff_9
   * - ``core_clk`` insertion from the pin, flat
     - 5.1 ns
     - 4.407 ns
     - ``make clock-skew`` on noyon_cfe_signoff_15
   * - ``core_clk`` skew across both levels, flat
     - 0.8 ns
     - 1.247 ns
     - ``make clock-skew`` on noyon_cfe_signoff_15
   * - ``core_clk`` skew in each partition, flat
     - 0.5 ns
     - 0.563 ns
     - ``make clock-skew`` on noyon_cfe_signoff_15
   * - sample clock insertion, flat
     - 4.6 ns
     - 2.337 to 2.599 ns
     - ``make clock-skew`` on noyon_cfe_signoff_15
   * - sample clock skew, flat
     - 0.5 ns
     - 0.483 to 0.540 ns
     - ``make clock-skew`` on noyon_cfe_signoff_15
   * - ``cfg_clk`` insertion, flat
     - 2.7 ns
     - 0.997 ns
     - ``make clock-skew`` on noyon_cfe_signoff_15

The ``core_clk`` arrivals at the top's registers leave out the three
registers that are clocked early on purpose, which the same reports put
at 3.198 to 3.200 ns. The skew misses of the flat view stand in
``signoff/pending`` under ``top_clock_skew``, and
``runs/noyon_cfe_clock_skew.rst`` gives their causes and three attempts
at the tree stage.

The ECO stage clocks three registers of the top on purpose earlier than
the rest of the tree (useful skew). They meet in the gate that drives
the enables of the prefetch row clock gates, whose gated clocks arrive
about 1.4 ns before the registers that launch those enables. Each takes
its clock from a net higher up its branch of the tree, at least 1.0 ns
ahead of its own leaf, through an ``sg13g2_buf_8`` of its own placed
beside it (``ECO_EARLY_CLOCK_BUFFER`` in ``flow/eco.mk``). The stage
moves a clock only where the register's input path has at least the
advance plus ``ECO_SETUP_MARGIN`` (0.25 ns) of setup slack. The settings
and their reason are ``ECO_EARLY_CLOCK`` in ``flow/noyon_cfe.mk``, and
``make clock-skew`` leaves these registers out of the skew figures and
lists them. In run noyon_cfe_eco_9 all three were moved to the net
``clknet_3_4_0_core_clk_regs``:

.. list-table::
   :header-rows: 1
   :widths: 34 44 22

   * - register
     - function
     - ahead of its leaf
   * - ``u_control.group_sync.q[11]``
     - last synchronizer stage of group 3's run state
     - 1.076 ns
   * - ``u_merge.enable[3]``
     - group 3's merge enable
     - 1.068 ns
   * - ``group_aligned[3]``
     - group 3's aligned flag
     - 1.070 ns

The chip clock tree must clock the serializer frame register at the
``core_clk`` reference of the uplink budgets, 3.875 ns after the block's
``core_clk`` pin at the slow corner and 1.636 ns at the fast corner. Any
difference from those arrivals comes out of the serializer's 4.9 ns on
each path. The downlink bytes are valid 10 ns after ``cfg_clk`` rises, and
the ADC words of group N 11.25 ns after ``smp_clkN`` rises, both counted
from the edge at the block's pin, and either may change from that edge
on. Both clocks arrive with their data from the neighbouring analog
block, so the chip tree does not drive them.

Resets
------

Each domain has its own active-low reset pin: ``core_rst_n``,
``smp_rst_n0`` to ``smp_rst_n3`` and ``cfg_rst_n``. The chip may assert
any of them at any time, with or without its clock, and assertion clears
the domain at once. Release may also come at any time. It passes a
two-flop synchronizer on the clock of the domain, so it takes effect at
the second edge of that clock after the pin rises, and the clock must run
for it to complete. ``smp_rst_nN`` also passes a synchronizer on
``cfg_clk``, which releases the group's run level in the config unit. Each reset can be used alone while the other domains
keep running. What each one clears is given in the chapter Specification
under "Resets". No minimum pulse width is specified for the reset pins.

In ``func`` the reset pins have no relation to any clock. The block
bounds the path from each pin to its synchronizers to 7.5 ns and cuts it
for hold. ``core_rst_n`` has one synchronizer, at the centre of its
loads, which releases every core flop of the top and of the four
partitions in the same ``core_clk`` cycle. The placement stage builds its
distribution before any repair (``flow/reset_tree.tcl``), with the
budget of 2.3 ns at the top and 3.2 ns in the partition given in the
chapter Specification under "Clocking and budgets between levels".

With ``test_mode`` at 1 each synchronizer is bypassed and each reset pin
drives its flops directly, so the tester controls the resets like the
other test inputs. Each reset pin is then timed at 40% of the 50 ns shift
period against every clock whose reset pins it reaches: ``core_rst_n``
against all six clocks, ``smp_rst_nN`` against ``smp_clkN`` and
``cfg_clk``, and ``cfg_rst_n`` against ``cfg_clk``. The tester must move
a reset no earlier than a clock edge and no later than 20 ns after it
(``runs/shift_reset_timing.rst``). In functional operation ``scan_en``
and ``test_mode`` must be held at 0.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - reset timing
     - worst slack
     - run
   * - recovery, ``func``, slow
     - +3.957 ns
     - noyon_cfe_signoff_15
   * - removal, ``func``, slow and fast
     - +0.903 and +0.319 ns
     - noyon_cfe_signoff_15
   * - recovery, ``shift``, slow
     - +21.962 ns
     - noyon_cfe_signoff_15
   * - removal, ``shift``, slow and fast
     - +0.617 and +0.225 ns, at the synchronizer of group 0's reset
     - noyon_cfe_signoff_15
   * - recovery and removal, flat, ``func``
     - met at every reset pin, recovery at least +1.129 ns, removal at
       least +0.312 ns
     - ``make flat-timing`` on noyon_cfe_signoff_15 and
       cfe_group_signoff_9
   * - recovery, flat, ``shift``
     - met at every reset pin, at least +21.704 ns
     - ``make flat-timing`` on noyon_cfe_signoff_15 and
       cfe_group_signoff_9
   * - removal, flat, ``shift``, slow and fast
     - met at every reset pin, at least +0.646 and +0.136 ns
     - ``make flat-timing`` on noyon_cfe_signoff_15 and
       cfe_group_signoff_9

The partition meets recovery and removal in both modes at all three
corners in run cfe_group_signoff_9, with at least +0.629 ns of recovery
and +0.176 ns of removal slack. In ``shift`` the input delay of each
reset pin counts from the mean clock arrival, which the flat view takes
over the partitions' registers as well and the top's sign-off over the
top's registers alone. The ECO therefore keeps 0.20 ns of removal at the
pins that a reset pin drives, with a delay cell before the core reset
synchronizer and before that of ``cfg_clk``, so that the flat view,
0.117 ns stricter there, also meets removal (``runs/noyon_cfe_eco_11.rst``).

Scan
----

The block has full scan with 39 chains, shifted at 20 MHz with
``scan_en`` and ``test_mode`` at 1. No chain mixes clock domains, and
there are no lockup latches. The first stages of the synchronizers are
not scan flops. The clock gates, the group clock gates included, are
opened by ``scan_en`` in shift. The stitching settings are
``SCAN_CHAINS`` in ``flow/cfe_group.mk`` (six chains on ``core_clk``,
two on ``smp_clk``) and in ``flow/noyon_cfe.mk`` (chains 32 to 38).

The lengths below were traced from ``scan_in`` to ``scan_out`` through
the scan data pins, buffers and inverters, as the chain trace of
``scripts/scan_shift_sim.py`` does, on the final netlists of runs
noyon_cfe_eco_9 and cfe_group_signoff_6 together. Each chain was found
to hold flops of its own clock only, and neither netlist has a latch.
``make scan-shift-sim`` on the same netlists traces the same lengths and
shifts a pattern through all 39 chains, each of which delivers it.

.. list-table::
   :header-rows: 1
   :widths: 22 20 40 18

   * - chains
     - clock
     - flops of
     - flops per chain
   * - ``8N`` to ``8N+5``
     - ``core_clk``
     - core domain of partition N
     - 954 or 955
   * - ``8N+6``, ``8N+7``
     - ``smp_clkN``
     - sample side of partition N
     - 598, 599
   * - 32, 33
     - ``core_clk``
     - the top's core domain
     - 4,077 each
   * - 34
     - ``cfg_clk``
     - configuration unit and the ``cfg_clk`` flops of the group clock
       units
     - 169
   * - 35 to 38
     - ``smp_clk0`` to ``smp_clk3``
     - group clock units 0 to 3
     - 29 each

The chains hold 36,135 flops, 6,924 in each partition, and all scan
flops of both netlists are on a chain. The longest chain sets a load of
4,077 shift cycles, 203.85 us at 20 MHz.

Power grid
----------

The block has one supply pair, VDD and VSS. The SRAM array supply
``VDDARRAY!`` is joined to VDD inside the block. The chip grid connects to
the block's TopMetal2 straps, which are the pins of its grid. They are set
in ``flow/noyon_cfe.mk`` and ``flow/pdn_noyon_cfe.tcl``.

.. list-table::
   :header-rows: 1
   :widths: 22 18 14 14 32

   * - straps
     - direction
     - width
     - pitch of each net
     - offset
   * - TopMetal2, whole block
     - east to west
     - 4.0 um
     - 60 um
     - 30 um from the south core edge (``PDN_TM2_*``)
   * - TopMetal1, top region and south strip
     - north to south
     - 2.2 um
     - 50 um
     - 25 um from the west core edge (``PDN_TM1_*``)
   * - TopMetal1, partition
     - north to south
     - 2.2 um
     - 50 um
     - 25 um from the partition's west core edge

In the LEF abstract of run noyon_cfe_eco_9 the TopMetal2 straps run
from x = 20.16 to 3,528.0 um. VSS straps are centred at y = 52.68 um and
every 60 um up to 2,392.68 um, and VDD straps at y = 82.68 um and every
60 um up to 2,422.68 um, with one more VDD strap centred at y = 42.0 um.
That gives 41 VDD and 40 VSS straps, with VDD and VSS alternating 30 um
apart. The block has no power ring. TopMetal2 is the kit's top metal, so
the chip grid must reach the straps on TopMetal2 from the west or east
edge, where they end 20.16 um inside the outline. The partitions carry
their grid on TopMetal1, and the top grid joins it from TopMetal2 through
a macro grid.

The static IR drop of the block is limited to 3% per rail from its
TopMetal2 straps to every cell, divided as 1% for the top grid and 2% for
each partition grid. The drop of the chip grid up to the straps is not
part of this limit.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 38

   * - static IR drop
     - VDD
     - VSS
     - run
   * - partition grid
     - 0.077%
     - 0.082%
     - cfe_group_signoff_6
   * - top grid
     - 0.118%
     - 0.105%
     - noyon_cfe_signoff_9
   * - both levels
     - 0.195%
     - 0.187%
     - sum of the two runs

The figures are those of the sign-off's static IR check at the power of
the workload run, with ideal supplies at the level's own straps (the 41
VDD and 40 VSS TopMetal2 straps of the top, the 16 TopMetal1 straps of
each net of the partition). ``make ir-share`` adds the two levels and
checks each share. It did not run in the release, and the sums above
were formed from the two sign-off reports by ``scripts/ir_share.py``,
which passes them. Of the block's 3% per rail, 2.81% is left on each
rail.
Whether the chip counts its own grid within that remainder is for chip
integration to set.

Analog neighbours
-----------------

A strip of 40 um along the south edge, under the partitions, holds the
port buffers of the top and the four group clock units, each under its
own partition. Each unit runs on the free-running ``smp_clkN`` and
contains the group's reset and command synchronizers, its coarse time
counter and the clock gate that gives the partition its sample clock. The
capture, pedestal and FIFO logic of each partition forms a band along its
south edge beside the ADC pins. The ADC pins, the sample clocks and the
group resets enter on Metal2 within the width of their partitions.

Along the east edge the top region holds the config unit and the framer
beside their ports, the uplink output queue and its port registers, and
the cluster buffer SRAM in the north-east corner at x = 2,743.52 um. The
east pins are on Metal3 between y = 1,748.88 and 2,257.08 um. Below
them partition 3 ends 20.16 um from the east edge, as partition 0 does
from the west edge.

The block routes signals on all layers up to TopMetal2, and its
TopMetal2 straps span its whole width. Its LEF abstract of run
noyon_cfe_eco_9 obstructs Metal1 to TopMetal2 from x = 0.64 um to the
east edge, over the full height. Chip signals and supplies must not pass
over the block, the westmost 0.64 um included, because nothing in the
block's checks covers a chip wire there. Chip routing to the ADC groups
and to the serializer and deserializer must end at the pins.

No keep-out distance or guard ring toward the analog blocks is specified,
nor any shielding of the ADC, clock and uplink wires outside the block,
nor a limit on the block's switching current, its substrate noise or its
decoupling capacitance. None of these was analysed.

Partition
---------

``cfe_group`` is placed four times in the top, always in R0, with its
south-west corner at (20.16, 64.26), (909.6, 64.26), (1,799.04, 64.26)
and (2,688.48, 64.26) in the final DEF of run noyon_cfe_eco_9. Its
die is 839.52 by 1,663.20 um, and the channels between the partitions
are 49.92 um wide. In its abstract of run cfe_group_signoff_6 the signal
pins are on Metal2, on the south edge toward its group clock unit and on
the north edge toward the top region. Its supply pins are its TopMetal1
straps, 16 for VDD and 16 for VSS.

Its abstract ``cfe_group.lef`` is written from the routed database of
the partition, with the layers that it uses obstructed. In the abstract
of run cfe_group_signoff_6 the obstructions cover Metal1 to TopMetal1
over the full height, from x = 10.08 to 837.22 um. Its Liberty views
``cfe_group_slow.lib``, ``cfe_group_typ.lib`` and ``cfe_group_fast.lib``
are written from the same database and its functional constraints, with
each corner's SPEF, each in an OpenROAD run of its own. A Liberty view
written with several corners loaded takes the slow clock-to-output for
every corner and hides hold misses at the chip level. The top's shift
timing reads the same views.

The partition's port budgets and clock arrivals are set for the place
that the top gives it, between its group clock unit and the top region.
It is not to be used alone or placed in any other way. Chip integration
needs its views only to read the top's netlist and parasitics, where
``u_group0`` to ``u_group3`` instantiate it.

Hand-off views
--------------

``make handoff`` builds both levels to GDS with their views and collects
them in ``build/handoff/``, one folder per level. ``make
handoff-collect`` collects the views and writes the SDC without building.
It fails when a file that chip integration needs is missing. Nothing in
that folder is kept in the repository.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - view
     - files in ``cfe_group/`` and ``noyon_cfe/``
     - content
   * - GDS
     - ``final.gds``
     - the level with its cells and SRAM macros merged, and the partition
       merged into the top
   * - DEF
     - ``final.def``
     - the routed design of the level
   * - netlist
     - ``final.v``
     - final scan-inserted netlist of the level
   * - SPEF
     - ``slow.spef``, ``typ.spef``, ``fast.spef``
     - parasitics per corner, with the partition file read once for each
       of ``u_group0`` to ``u_group3``
   * - SDC
     - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - constraints of the level in both modes, resolved on the routed
       clock tree
   * - LEF
     - ``<level>.lef``
     - outline, pins and obstructions of the level
   * - Liberty
     - ``<level>_slow.lib``, ``<level>_typ.lib``, ``<level>_fast.lib``
     - timing model at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and
       fast (1.32 V, -40 C)

The hand-off requires the LEF and Liberty views of the partition only.
Those of the top are copied when its views stage has written them.

Each hand-off SDC stands alone and sources no other file.
``scripts/handoff_sdc.tcl`` reads the mode's constraints on the routed
database with the slow and the fast corner loaded, and writes every
command with its values and object lists resolved. A port budget that
counts from the mean clock arrival at the registers is written against
the register whose clock arrival is nearest that mean at both corners,
given as ``-reference_pin``, and a comment above it states the mean
arrival at each corner. Every exception keeps the comment that gives its
reason.

``make handoff-check`` reads the top from its hand-off views in a fresh
OpenROAD run, as chip integration would: the kit's LEF and Liberty, the
LEF and Liberty of the partition, the top's netlist, its slow and fast
SPEF and the SDC of one mode at a time. It reports the worst setup and
hold slack of each mode at both corners, and fails where one differs from
the sign-off's figure by more than 0.02 ns. The sign-off figures are read
from ``build/signoff/noyon_cfe/report.json``, or from the file that
``HANDOFF_REPORT`` names. The kit's standard-cell Liberty is taken from
the flow platform, the copy that the sign-off reads. On the hand-off of runs
noyon_cfe_eco_15 and cfe_group_signoff_9 each figure of the top lies
within 0.001 ns of run noyon_cfe_signoff_15.

Make targets
------------

``LEVEL`` is ``cfe_group`` or ``noyon_cfe``. Each flow target builds the
stages before it that are out of date, and a stage runs again only when
the content of its inputs has changed. The outputs go to
``build/LEVEL/``. The top reads the partition's views, so the partition
is built first.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - make target
     - defined in
     - builds or runs
   * - ``make synth-LEVEL``
     - ``Makefile``
     - synthesis, ``synth.v``
   * - ``make floorplan-LEVEL``
     - ``Makefile``
     - scan replacement, floorplan and pins, ``floorplan.odb``
   * - ``make pdn-LEVEL``
     - ``Makefile``
     - power grid, ``pdn.odb``
   * - ``make place-LEVEL``
     - ``Makefile``
     - placement and scan stitching, ``place.odb`` and a picture
   * - ``make cts-LEVEL``
     - ``Makefile``
     - clock tree with repair at the slow and fast corners, ``cts.odb``
   * - ``make route-LEVEL``
     - ``Makefile``
     - global and detailed routing, ``route.odb``
   * - ``make eco-LEVEL``
     - ``Makefile``
     - ``final.odb``: with ``ECO = 1`` in the level's settings, port
       buffers and repair on the routed database with its extraction, then
       routing again; otherwise a copy of ``route.odb``. The top sets
       ``ECO = 1``, and the partition leaves it off.
   * - ``make gds-LEVEL``
     - ``Makefile``
     - ``final.gds`` and the picture ``runs/LEVEL_route.png``
   * - ``make views-LEVEL``
     - ``Makefile``
     - SPEF, timing views per corner and the LEF abstract
   * - ``make abstract-LEVEL``
     - ``Makefile``
     - the LEF abstract, through ``make views-LEVEL``
   * - ``make ir-LEVEL``
     - ``Makefile``
     - vectorless static IR drop at the typical corner
   * - ``make handoff``
     - ``Makefile``
     - both levels to GDS with their views, in ``build/handoff/``
   * - ``make handoff-check``
     - ``scripts/checks.mk``
     - the top's timing read back from the hand-off views, against the
       sign-off's figures
   * - ``make signoff``
     - ``signoff.mk``
     - ``make handoff``, the sign-off of each level
       (``make signoff-cfe_group``, ``make signoff-noyon_cfe``) and
       ``make checks``, each step run even when one before it failed
   * - ``make checks``
     - ``scripts/checks.mk``
     - the project's own checks: four-state simulation, scan shift
       simulation, stop and restart, resets, flat timing, clock skew, IR
       share, channel width and the hand-off read-back, in that order,
       each run to its end with ``make -k``, as ``make signoff`` does
   * - ``make checks-negative``
     - ``scripts/checks.mk``
     - each own check on a bad input, passing only when it fails there
   * - ``make model``
     - ``model/model.mk``
     - the Murphi model of hit ordering, outside CI
       (``make model-open`` for the open hazards)
   * - ``make ci``
     - ``ci.mk``
     - the CI lanes side by side: the function checks of both levels,
       the partition through placement, the early sign-off of both
       levels and the floorplan check

What was run and what was not
-----------------------------

The figures in this chapter come from the runs that each one names. The
layout is that of release build 4 (commit 9842ad6), and figures read on
run noyon_cfe_eco_9 or noyon_cfe_signoff_9 of the release build of
commit 7a49ddc hold for it as the introduction explains. The pin
positions, power straps and keep-outs were read from the LEF abstract of
run noyon_cfe_eco_9, the partition placements from its final DEF, and
the chain lengths from its final netlist with that of run
cfe_group_signoff_6. The partition's pins and obstructions were read from
its abstract of run cfe_group_signoff_6. The mean clock arrivals were
read from the hand-off SDC of that build, and the top's clock arrivals
from the reports of run noyon_cfe_signoff_9.

Run cfe_group_signoff_9 ends SIGNOFF PASS, with setup +0.629 ns and hold
+0.061 ns. Run noyon_cfe_signoff_15 ends SIGNOFF PASS with 29 checks
passed, setup +0.192 ns and hold +0.066 ns, and its reset and IR figures
are those given above.

Of the project's checks, the release build ran all of them on the
layouts of runs noyon_cfe_eco_15 and cfe_group_signoff_9.
Flat timing meets every check in both modes at both corners, the
closest being ``core_clk`` hold +0.021 ns (fast) and removal +0.136 ns
in ``shift`` (fast). Clock skew misses as given above. The IR share, the
channel width and the hand-off read-back pass.

No chip-level run was made. The block has not been timed, extracted or
checked for DRC and LVS inside a chip, no IR drop was computed with a
chip grid, and no noise or coupling toward the analog neighbours was
analysed. Scan capture has no mode of its own in the constraints and was
not simulated.
