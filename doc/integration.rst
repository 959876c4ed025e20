Integration
===========

Noyon-CFE is delivered to chip integration as one hard block,
``noyon_cfe``, with a die of 3,548.16 by 2,472.12 um and its four
``cfe_group`` partitions already placed inside it. The four ADC groups lie
along its south edge, and the uplink serializer and the downlink
deserializer at its east edge. The ports and their transfers are specified
in the chapter Interface, and the floorplan and the budgets between levels
in the chapter Specification.

The layout described here is that of run noyon_cfe_route_2, built on the
partition of run cfe_group_signoff_2. It is not signed off. Its misses
stand in ``signoff/pending`` and in the README, and the top RTL changed
after it at commit 2c4ee48. Positions are given in um from the south-west
corner of the die. Each measured figure names the run that gave it, and
the records of those runs are in ``runs/``.

The top has since been rebuilt on the current RTL (runs noyon_cfe_route_3
and noyon_cfe_route_4) and repaired by the ECO stage on its routed
database. The layout of the ECO of commit dc57682 (run noyon_cfe_eco_8)
ends SIGNOFF PASS in run noyon_cfe_signoff_8, on the partition of run
cfe_group_signoff_5; that is the layout that ``make handoff`` now
collects. The pin edges, clocks, resets, scan chains and grid below are
built by the same flow settings, but the positions, arrivals and chain
lengths quoted in this chapter have not been measured again on it. The
README's table gives the figures measured on it: sign-off slack, clock
insertion and skew (``make clock-skew``), flat timing, IR drop and its
share, the scan chains (39 of 39 shift their patterns) and the stop and
restart runs.

Pins
----

The pins of each interface lie on the edge that faces its neighbour. The
settings are ``PINS_*`` in ``flow/noyon_cfe.mk``, and ``flow/pins.tcl``
turns them into pin regions. The ADC pins of group N are held to the
width of partition N, ``core_clk`` and ``core_rst_n`` to a window of
40 um (``CLOCK_ENTRY_GAP``) on the north centre line, and the east pins
to the height of the top region, above the partitions. No pin lies on
the west edge. Pins are at least 2 um apart. The positions below are
those of the LEF abstract of run noyon_cfe_route_2.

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
     - x = 35.52, 909.12, 1,799.52 and 2,692.32
   * - ``smp_rst_n0`` to ``smp_rst_n3``
     - south
     - Metal2
     - x = 213.12, 976.32, 1,813.92 and 2,689.92
   * - ``core_clk``, ``core_rst_n``
     - north
     - Metal2
     - x = 1,792.32 and 1,789.92, in the window from 1,754.08 to
       1,794.08
   * - ``scan_en``, ``test_mode``
     - north
     - Metal2
     - x = 3,001.92 and 3,496.32
   * - ``scan_in[38:0]``, ``scan_out[38:0]``
     - north
     - Metal2
     - x from 822.72 to 3,544.32 and from 633.12 to 3,529.92
   * - ``cfg_clk``, ``cfg_rst_n``, ``cfg_data[7:0]``, ``cfg_frame``
     - east
     - Metal3
     - y from 1,738.38 to 1,830.78
   * - ``up_data[31:0]``, ``up_valid``, ``up_ready``
     - east
     - Metal3
     - y from 2,191.98 to 2,269.68

The placement stage buffers each port with an ``sg13g2_buf_4``
(``PORT_BUFFER``). The sign-off's port buffer check of run
noyon_cfe_signoff_2 still finds 498 ports that reach logic with no buffer
between, and this miss stands open.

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
     - input 11.25 (45%)
     - input 20
   * - ``cfg_data[7:0]``, ``cfg_frame``
     - ``cfg_clk``
     - input 10 (40%)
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
     - ``smp_clkN``
     - asynchronous
     - input 20
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - asynchronous
     - input 20

Each budget counts from the mean arrival of its clock at the registers of
the top level, as the sign-off timing of the top measures it, and not
from the clock pin.
The hand-off SDC gives that point as a ``-reference_pin`` on the register
nearest the mean. In the hand-off SDC that ``make handoff-collect`` wrote
on the databases of runs noyon_cfe_route_2 and cfe_group_signoff_2
(``runs/handoff_readback.rst``) the mean arrivals after the clock pins
are these:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock
     - slow corner
     - fast corner
   * - ``core_clk``
     - 4.142 ns
     - 1.743 ns
   * - ``smp_clk0`` to ``smp_clk3``
     - 1.991 to 2.142 ns
     - 0.882 to 0.944 ns
   * - ``cfg_clk``
     - 0.948 ns
     - 0.405 ns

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
A sample clock may stop at any time for ADC calibration while the other
clocks keep running, and the block then treats its group as unaligned
until the next time-counter reset. In ``shift`` each clock is driven at
20 MHz from its own pin, and the six clocks must be in phase, because the
reset and test inputs are timed against each of them from the same
tester edge.

The clock trees as delivered were measured by ``make clock-skew``, flat
over both levels at the slow corner, on the extraction of run
noyon_cfe_signoff_1 with that of run cfe_group_signoff_3, whose layout is
that of run cfe_group_signoff_2. The partition alone was measured in run
cfe_group_signoff_2.

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - figure
     - target
     - measured
     - run
   * - ``core_clk`` insertion from the pin
     - 5.1 ns
     - 4.700 ns
     - ``make clock-skew`` on noyon_cfe_signoff_1
   * - ``core_clk`` skew across both levels
     - 0.8 ns
     - 1.683 ns
     - ``make clock-skew`` on noyon_cfe_signoff_1
   * - ``core_clk`` skew in each partition, flat
     - 0.5 ns
     - 0.612 ns
     - ``make clock-skew`` on noyon_cfe_signoff_1
   * - ``core_clk`` skew, partition alone
     - 0.5 ns
     - 0.446 ns
     - cfe_group_signoff_2
   * - sample clock insertion
     - 4.6 ns
     - 2.394 to 2.542 ns
     - ``make clock-skew`` on noyon_cfe_signoff_1
   * - sample clock skew
     - 0.5 ns
     - 0.528 to 0.553 ns
     - ``make clock-skew`` on noyon_cfe_signoff_1
   * - ``cfg_clk`` insertion
     - 2.7 ns
     - 1.037 ns
     - ``make clock-skew`` on noyon_cfe_signoff_1
   * - ``cfg_clk`` skew
     - none set
     - 0.169 ns
     - ``make clock-skew`` on noyon_cfe_signoff_1

In the same flat view ``core_clk`` reaches the partitions' registers 2.97
to 4.33 ns after the pin and the top's registers 3.97 to 4.70 ns after
it. The skew misses stand in ``signoff/pending`` under ``top_clock_skew``.

Useful skew. The ECO stage clocks three registers of the top on purpose
earlier than the rest: the last synchronizer stage of group 3's run state
(``u_control.group_sync.q[11]``), group 3's merge enable
(``u_merge.enable[3]``) and its aligned flag (``group_aligned[3]``). They
meet in the gate that drives the enables of the prefetch row clock
gates, whose gated clocks arrive about 1.4 ns before the registers that
launch those enables. Each takes its clock from a net higher up its
branch of the tree, at least 1.0 ns earlier at the slow corner (1.09 to
1.11 ns in run noyon_cfe_eco_4), and the stage moves a clock only where
the register's own input path keeps its setup margin. The settings and
their reason are ``ECO_EARLY_CLOCK`` in ``flow/noyon_cfe.mk``, and
``make clock-skew`` leaves these registers out of the skew figures and
lists them.

The chip clock tree must clock the serializer frame register at the
``core_clk`` reference of the uplink budgets, 4.142 ns after the block's
``core_clk`` pin at the slow corner and 1.743 ns at the fast corner. Any
difference from those arrivals comes out of the serializer's 4.9 ns on
each path. The downlink bytes are valid 10 ns after ``cfg_clk`` rises, and
the ADC words of group N 11.25 ns after ``smp_clkN`` rises, both counted
from the mean arrivals above. Both clocks arrive with their data from the
neighbouring analog block, so the chip tree does not drive them.

Resets
------

Each domain has its own active-low reset pin: ``core_rst_n``,
``smp_rst_n0`` to ``smp_rst_n3`` and ``cfg_rst_n``. The chip may assert
any of them at any time, with or without its clock, and assertion clears
the domain at once. Release may also come at any time. It passes a
two-flop synchronizer on the clock of the domain, so it takes effect at
the second edge of that clock after the pin rises, and the clock must run
for it to complete. Each reset can be used alone while the other domains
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
``cfg_rst_n`` against ``cfg_clk``. The tester must move a reset no
earlier than a clock edge and no later than 20 ns after it
(``runs/shift_reset_timing.rst``). In functional operation ``scan_en``
and ``test_mode`` must be held at 0.

.. list-table::
   :header-rows: 1
   :widths: 40 24 36

   * - reset timing
     - worst slack
     - run
   * - recovery, ``func``, slow
     - -0.429 ns, 56 core reset pins
     - noyon_cfe_signoff_2
   * - recovery, ``shift``, slow
     - +20.722 ns
     - noyon_cfe_shift_resets
   * - removal, ``shift``, slow and fast
     - -0.054 and -0.065 ns, 8 group reset synchronizer pins
     - noyon_cfe_shift_resets
   * - core reset recovery, flat, ``func``
     - -0.863 ns in ``u_group0``
     - ``make flat-timing`` on noyon_cfe_signoff_1 and cfe_group_signoff_3
   * - removal at the top's ``core_clk`` reset pins, flat, ``shift``
     - -0.116 ns slow, -0.130 ns fast
     - ``make flat-timing`` on noyon_cfe_shift_resets and
       cfe_group_shift_resets

The partition meets recovery and removal in both modes (run
cfe_group_shift_resets). The misses of the top stand in
``signoff/pending``.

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
the scan data pins by the chain trace of ``scripts/scan_shift_sim.py``,
on the routed netlists of runs noyon_cfe_route_2 and cfe_group_signoff_2
together. ``make scan-shift-sim`` shifts a pattern through all chains of
the same netlists (README).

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
     - 4,061, 4,062
   * - 34
     - ``cfg_clk``
     - configuration unit
     - 169
   * - 35 to 38
     - ``smp_clk0`` to ``smp_clk3``
     - group clock units 0 to 3
     - 29 each

The chains hold 36,104 flops, 6,924 in each partition, and all scan
flops of both netlists are on a chain. The longest chain sets a load of
4,062 shift cycles, 203.1 us at 20 MHz.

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

In the LEF abstract of run noyon_cfe_route_2 the TopMetal2 straps run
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
     - 0.070%
     - 0.093%
     - cfe_group_signoff_3
   * - top grid
     - 0.119%
     - 0.105%
     - noyon_cfe_signoff_2
   * - both levels
     - 0.189%
     - 0.199%
     - ``make ir-share`` on the two runs

The figures are those of the sign-off's static IR check at the power of
the workload run, and ``make ir-share`` adds the two levels. Of the
block's 3% per rail, 2.81% on VDD and 2.80% on VSS are left. Whether the
chip counts its own grid within that remainder is for chip integration
to set.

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
east pins are on Metal3 between y = 1,738.38 and 2,269.68 um. Below
them partition 3 ends 20.16 um from the east edge, as partition 0 does
from the west edge.

The block routes signals on all layers up to TopMetal2, and its
TopMetal2 straps span its whole width. Its LEF abstract obstructs Metal1
to TopMetal2 from x = 10.66 um to the east edge, over the full height.
Chip signals and supplies must not pass over the block, the westmost
10.66 um included, because nothing in the block's checks covers a chip
wire there. Chip routing to the ADC groups and
to the serializer and deserializer must end at the pins.

No keep-out distance or guard ring toward the analog blocks is specified,
nor any shielding of the ADC, clock and uplink wires outside the block,
nor a limit on the block's switching current, its substrate noise or its
decoupling capacitance. None of these was analysed.

Partition
---------

``cfe_group`` is placed four times in the top, always in R0, with its
south-west corner at (20.16, 64.26), (909.6, 64.26), (1,799.04, 64.26)
and (2,688.48, 64.26) in the routed DEF of run noyon_cfe_route_2. Its die
is 839.52 by 1,663.20 um, and the channels between the partitions are
49.92 um wide. Its signal pins are on Metal2, on the south edge toward
its group clock unit and on the north edge toward the top region. Its
supply pins are its TopMetal1 straps.

Its abstract ``cfe_group.lef`` is written from the routed database of
the partition, with the layers that it uses obstructed over the outline
(Metal1 to TopMetal1). Its Liberty views ``cfe_group_slow.lib``,
``cfe_group_typ.lib`` and ``cfe_group_fast.lib`` are written from the
same database and its functional constraints, with each corner's SPEF,
each in an OpenROAD run of its own. A Liberty view written with several
corners loaded takes the slow clock-to-output for every corner and hides
hold misses at the chip level. The top's shift timing reads the same views.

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
the flow platform, the copy that the sign-off reads. On views collected
from runs noyon_cfe_route_2 and cfe_group_signoff_2 each figure of the
top lay within 0.001 ns of run noyon_cfe_shift_resets
(``runs/handoff_readback.rst``).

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
       routing again; otherwise a copy of ``route.odb``. Both levels leave
       it off at present.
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
       share, channel width and the hand-off read-back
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
pin positions, power straps and partition placements were read from the
LEF abstract and the routed DEF of run noyon_cfe_route_2, and the chain
lengths from its netlist with that of run cfe_group_signoff_2.

No chip-level run was made. The block has not been timed, extracted or
checked for DRC and LVS inside a chip, no IR drop was computed with a
chip grid, and no noise or coupling toward the analog neighbours was
analysed. Scan capture has no mode of its own in the constraints and was
not simulated. The views of both levels must be written again with the
current ``flow/spef.tcl`` before ``make handoff-check`` passes on a fresh
build (README, "Open").
