Specification
=============

Noyon-CFE is the digital block of a calorimeter front-end ASIC in IHP
SG13G2. It receives 24 ADC channels at 40 MS/s in four groups of six,
filters every channel, finds pulses with their energy and time, orders the
hits of all groups by time, joins neighbouring hits into clusters on the
tower map and sends the clusters to the uplink serializer. The core runs at
133 MHz. The block holds 11 SRAM macros. It is built as one hardened
partition, ``cfe_group``, placed four times under the top level
``noyon_cfe``. Its cell counts and areas are given under "Sizes and
margins".

The ports, registers, record, packet and frame formats are given in the
chapter Interface, and are not repeated here.

The sample word follows the front-end readout of the ATLAS Liquid Argon
Calorimeter Phase-II Upgrade Technical Design Report, Section 7.1.3
"Serialization and data transmission", in which a 16-bit word carries 14
bits of ADC data and a parity bit. The gain bit marks one of the two gain
scales described in Section 7.1.2 "Digitization" of the same report. The
time-counter reset follows the Bunch Counter Reset of Section 7.1.3, which
is distributed once per LHC orbit, and the orbit has the 3,564 positions
given in Section 8.2 "Data processing". Pedestal subtraction ahead of the
filters follows ATLAS LAr Calorimeter commissioning for LHC Run-3: Energy
computation in LATOME boards, Section 2 "From LAr pulse to Energy".

Levels and units
----------------

.. list-table::
   :header-rows: 1
   :widths: 11 12 22 14 31 10

   * - level
     - module
     - instances
     - planned cells
     - measured cells
     - macros
   * - top
     - ``noyon_cfe``
     - 1
     - 12,000 of its own
     - 34,404 of its own from synthesis (``noyon_cfe_route_overflow``)
     - 3
   * - partition
     - ``cfe_group``
     - ``u_group0`` to ``u_group3``, all R0
     - 17,000 each
     - 23,142 from synthesis and 33,933 placed, each
       (``cfe_group_signoff_1``)
     - 2 each

The sign-off names equal the module names. The partition has one
parameter, ``LANES``, with a default of 2 and three channels per lane. It
is never overridden at instantiation, and every figure in this chapter
assumes 2. Requirements accept 1 to 3 lanes after trial synthesis. The
memory arrangement holds for 1 or 2 lanes only. Three lanes need a 48-bit
delay-line word, which no two-port macro of the kit has, and a 6-bit
channel field, so that choice reopens this specification and its review.
With ``LANES`` = 1 the partition has channels 0 to 2, and ``adc_data``
words 3 to 5, ``PEDESTAL3-5`` and bits 5:3 of ``CHANNEL_ENABLE`` are
ignored.

.. list-table::
   :header-rows: 1
   :widths: 26 12 20 42

   * - unit
     - level
     - clock
     - function
   * - capture
     - partition
     - gated ``smp_clk``
     - registers six sample words, checks parity, subtracts pedestals
   * - sample FIFO
     - partition
     - ``smp_clk`` to ``core_clk``
     - eight words, carries samples, time and markers into the core domain
   * - lanes 0 and 1
     - partition
     - ``core_clk``
     - filters, zero crossing, peak and pile-up, three channels each
   * - delay lines
     - partition
     - ``core_clk``
     - raw and filtered histories in two two-port macros
   * - hit ordering
     - partition
     - ``core_clk``
     - sorts and merges lane hits, output queue, watermark
   * - register file
     - partition
     - ``core_clk``
     - partition registers, pedestal staging copy
   * - group clock unit (4)
     - top
     - free-running ``smp_clkN``
     - reset and command synchronizers, coarse time, stop and restart,
       clock gate
   * - config unit
     - top
     - ``cfg_clk`` to ``core_clk``
     - packet decoder and configuration FIFO
   * - control registers
     - top
     - ``core_clk``
     - top registers, register bus to every partition
   * - input queues (4)
     - top
     - ``core_clk``
     - hit records and watermarks of one partition each
   * - merge
     - top
     - ``core_clk``
     - four-way merge into time-ordered group lists, inclusion and
       aligned flags
   * - slice buffers
     - top
     - ``core_clk``
     - two single-port macros in ping-pong
   * - clustering
     - top
     - ``core_clk``
     - reads the group lists in time order, joins hits on neighbouring
       towers, carries open clusters
   * - cluster buffer
     - top
     - ``core_clk``
     - one single-port macro used as a ring
   * - framer
     - top
     - ``core_clk``
     - one uplink frame per slice with CRC-16, output queue

Partition
---------

Data flows from south to north through the partition. The sample side
runs on the gated ``smp_clk`` from the group clock unit, and everything
after the FIFO runs on ``core_clk``.

Capture and pedestals
~~~~~~~~~~~~~~~~~~~~~

``adc_data[95:0]`` is registered inside the partition at each gated
sample edge while ``smp_run`` is high. The top only buffers it. Each of
the six words is checked for even parity, and the pedestal of its channel
is subtracted to give a signed 15-bit sample. One FIFO word per sample
clock then carries the six samples, ``smp_time``, the six parity flags
and the start marker. The start marker is set on the first word written
after any reset of either side of the partition, any restart or a sample
lost to a full FIFO.

Pedestal writes go to a staging copy in the core domain. A request toggle
(``ped_req``) asks the sample side to load all six values at once, and an
acknowledge toggle returns. The staging copy is held while a request is
outstanding, so the crossing is a qualified one, and a write made during
that time is sent by the next request. The request is synchronized by the
group clock unit on the free-running clock and enters the partition as
``smp_ped_req``. The first request made while the clock is stopped is
therefore already synchronized at restart, and its pedestals are loaded
at the first gated edge, ahead of the first sample. Writes made while
that request is outstanding follow with the next request, at most 9
samples after the restart. The timing of each case is given in the
chapter Interface under "Partition registers".

A sample-side reset clears the sample-side pedestals. Once the core side
sees the sample side out of reset it sends the staged pedestals again,
and samples captured before they arrive, at most 9 after the release,
are taken with a pedestal of 0.

Sample FIFO
~~~~~~~~~~~

The FIFO is the wrapper ``cfe_async_fifo``, eight words of flops with Gray
pointers. The pointer synchronizers have three stages, one more than the
reset synchronizers that bring in the far reset (see Resets). The rows are
clock-gated on the write side. The lanes read one word per three-cycle
rotation, 44.4 M words a second against 40 M written, so the FIFO stays
nearly empty in steady operation.

Lanes and filters
~~~~~~~~~~~~~~~~~

Lane L handles channels 3L to 3L+2 in a fixed three-cycle rotation, one
channel a cycle. Both lanes work in lockstep on the same FIFO word. A slot
with no sample to process is a bubble and changes no state. Each lane
computes, for the channel in its slot:

* a moving-window deconvolution, a running sum over M samples,
* a moving average of the deconvolved value, a running sum over L samples,
* a constant-fraction discriminator on the moving average, with a delay D
  of 1 to 8 samples held in flops (about 860 flops per partition),
* a zero crossing interpolated to 1/32 of a sample,
* the peak of the moving average in the window after the crossing, and a
  pile-up flag for a second crossing inside it.

M and L are set per partition, each from 1 to 64. The arithmetic is given
in the chapter Interface under "Filter arithmetic". Both accumulator loops
are pipelined over the three cycles of the rotation, so the sum of a
channel is complete when its slot comes round again. This fixes the
rotation at exactly three slots.

A history clear restarts every channel of the partition from zero
history. It happens on the start marker and on a write of
``DECON_WINDOW`` or ``AVG_WINDOW``, and a new window takes effect only at
a clear. Open peak windows are discarded and every channel is disarmed.

Delay lines
~~~~~~~~~~~

The raw macro holds x[n] so that x[n-M] can be read, and the filtered
macro holds the deconvolved value so that d[n-L] can be read. One 32-bit
word holds both lanes, lane 0 in bits 15:0 and lane 1 in bits 31:16. As
the lanes run in lockstep, one write address and one read address per
cycle serve both. Each of the three channel slots owns a region of 64
words, so 192 of the 256 words are used. Port A writes and port B reads.

The macros do not handle a read and a write of the same word in one
cycle. The write of a slot therefore follows its read by 1 or 2 cycles.
In any cycle the read and the write then belong to different slots, whose
regions are disjoint, so no window from 1 to 64 collides. A write in the
cycle of its own read collides at M = 64, where the read and write
addresses are equal, and an offset of 3 cycles, or any multiple of 3,
meets the next read of the same slot.

After a history clear the stored words are stale. A fill count per macro
forces the raw read data to zero until M samples have been written, and
the filtered read data to zero until L. No hit is formed until both
windows are full, which is M + L samples after the clear.

Hit ordering and watermark
~~~~~~~~~~~~~~~~~~~~~~~~~~

A hit is released after the last sample of its peak window. All channels
of a partition share L, so the up to three hits that a lane releases in
one rotation have the same coarse time. They are sorted by fine time,
then channel, and the two lanes are merged, so records leave the
partition in order of (coarse time, fine time, channel). The output
queue drops and counts records when it is full, and the lanes never
stall. The next record that leaves carries the overflow flag.

Every entry sent to the top carries the watermark ``hit_wm``, the coarse
time below which the partition will send no further record. It is the
time of the sample that the lanes accepted last, less 80 samples of real
time, so the counts that an orbit skips are not counted (chapter
Interface, "Watermark"). The longest
peak window is 64 samples, which leaves 16 samples for the lane pipeline
and the sort. The watermark travels in order with the records, on each
record and as a watermark-only entry when the queue is empty and the
watermark has moved. It therefore never passes a record that is still
queued.

Top
---

Group clock units
~~~~~~~~~~~~~~~~~

One group clock unit per group runs on the free-running ``smp_clkN`` in
the strip under its partition. It contains:

* two reset synchronizers, one of ``smp_rst_nN`` alone for the unit's
  own flops, and one of ``smp_rst_nN`` combined with the core reset,
  which drives the partition pin ``smp_rst_n`` directly,
* the synchronizers of the group's run level, of the time-counter reset
  and of the pedestal request,
* the 14-bit coarse time counter, sent as ``smp_time[13:0]``,
* the stop and restart sequencer, which drives ``smp_run``,
* the glitch-free clock gate, ``cfe_clock_gate``, which gives the gated
  ``smp_clk``,
* a divide-by-two toggle of the free-running clock, sent to the core
  domain to detect a loss of the sample clock.

Config unit and control registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The config unit runs on ``cfg_clk``. A packet starts with ``cfg_frame``
on its first byte and is decoded at the edge that takes its last byte.
Register writes cross into the core domain through a small async FIFO to
the control registers, which hold the top register and drive the register
bus of each partition. Stop, restart and time-counter reset go from the
config unit straight to the group clock units. Stop and restart set a run
level for their group, which the config unit holds until the next command
for that group or a reset of the group. A sample clock that the ADC holds
therefore takes the last command when it runs again. The time-counter
reset is a level pulse of four ``cfg_clk`` cycles. A running sample clock
sees it and applies it once, and a stopped sample clock misses it, so it
is never applied late.

Input queues
~~~~~~~~~~~~

Each partition feeds an input queue in the top region above it. The queue
holds records and watermark-only entries in the order sent. The partition
sends while its registered copy of ``hit_ready`` is high, so the queue
lowers ``hit_ready`` while fewer than four entries are free. The queues
lie far from the merge, so each input has a local prefetch at the merge
that is deeper than its refill round trip, and the long wires are
pipelined outside the merge loop.

Merge
~~~~~

The merge pops at most one entry per cycle. Its compare and pop close
in one cycle on head registers placed beside it. Among the head records
it takes the earliest, and it waits for no input without a record, so a
record of the open slice is taken as soon as it reaches the merge.
Records of inputs that are not included are dropped in the same cycles,
beside the pop. The slice buffers keep each group's records in time
order, and the order across the groups, which the requirements place in
the merge, is completed by the four-way pick of clustering as it reads
the slice.

Each group's records of a slice are kept in the slice buffer as a list
in time order. A record takes the next free address when it is popped,
and the list is held as two chains, every record holding the address of its
group's record two places later, so that clustering can keep two reads
of one group in flight. The link takes the six slice bits of the coarse
time, which all records of a buffer share, and the ``start`` and
``overflow`` flags, which clustering does not read. A record is
therefore written when the record two after it in its group is popped,
and up to two records per group wait in pending registers. When the
slice closes, the merge pops nothing more and writes the pending
records, one a cycle from the cycle after the close is decided and at
most eight, before it hands the slice over with each group's record
count and first two addresses. The close decision therefore reaches no
write pin of the slice buffers.

The rules of the merge are those of the chapter Interface, section
"Merge and slices". They set when an input is included, what it pops and
drops, how an input that is included again takes part, and how the slice
number is loaded. The chapter Ordering model gives the cases that made
each rule necessary.

The commanded stop is taken from the run state of the group clock unit,
synchronized to ``core_clk``. A group reset returns that run state to
running, so it also ends a commanded exclusion.

The aligned flag of each input is kept in the core domain. It is cleared
by a reset of the group and by a loss of the free-running sample clock,
seen when the divided toggle has not changed for 16 core cycles. This
detection works whether or not the group is stopped by command. The flag
is set 32 samples after the group applies its next time-counter reset,
counted on the divided toggle. The group then takes part only from its
first entry whose watermark lies in the new count of the latest load, as
the chapter Interface gives under "Resets".

The wait of 32 samples is what makes the watermark test sound. An entry
formed on the old count can carry any time, including one in the first
64 counts of the new orbit. Such entries are formed until the lanes take
the last sample of the old count, at most 3 samples after the load, and
at most 29 of them lie between the lanes and the merge (16 in the
partition queue, 6 in the input queue, 4 in the prefetch, and one each in
the partition's output register, the queue's output register and the
merge head). The merge drops them at one per core cycle while the group
is not aligned, which takes under 9 samples. The first watermark of the
new count is sent 80 samples after the load.

While the merge holds, it raises the slice that closed last to the slice
before the orbit of an aligned group's latest load and makes the first
slice of that orbit the one that opens next, so its come-back test stays
within one orbit of the present however long the hold lasts. Every group
can therefore stay stopped by command for any time, as long as the sender
keeps up its time-counter resets.

An included input that waits for its come-back entry holds the close, so
a hand-over from one set of groups to another keeps the open slice for
the groups that come in. With no input included, the merge keeps the
open slice for 1,024 core cycles before it closes it and holds. The count
is 7.68 us, longer than one slice of 6.4 us plus the restart latency of
at most 10 sample clocks (250 ns) and the synchronizers, so a group
restarted in the next packet after the last group stopped still finds the
slice open, and a group restarted after the close forms no record for the
slice that closed. A group whose ``GROUP_ENABLE`` bit is set again after
the close keeps running throughout, and its lanes can still release
records up to 80 samples old, which can fall into the closed slice and
are dropped and counted.

Slices
~~~~~~

Slice s holds coarse times 256 s to 256 s + 255, which is 6.4 us. The
merge writes into one slice buffer while clustering reads the other, and
stalls, never drops, while its next buffer is still being clustered.
When a slice opens and closes, including the start with no slice open,
and which records are dropped, follow the chapter Interface, section
"Merge and slices".

Slices 14 and 15 of an orbit hold no coarse time, so they take no buffer
turn. When slice 13 closes, the merge opens slice 0 of the next orbit at
once, and clustering sends the empty frames of slices 14 and 15 after
that of slice 13. The records of a new orbit therefore wait only for the
close of slice 13, like those of any other slice, and not for its
clustering.

Clustering
~~~~~~~~~~

Clustering reads each closed slice through the four group lists and
takes the records in time order. Each group keeps up to three records
read or on their way, and a four-way pick on the first record of every
group compares and takes one in a cycle once each group with records
left shows one. A read takes two cycles to the macro's read register,
where the link for the next read of the same chain is taken, so one
group's chains deliver two records in three cycles. The tower map
is fixed at 4 rows, one per group, by 6 columns, one per channel in the
group, with 8 neighbours per tower. A hit joins a cluster that holds a
hit on the same or a neighbouring tower within 2 samples of real distance
(see Coarse time). Clusters still open at the end of a slice, and the
tower state of its last 2 samples, are carried into the next slice. A
cluster is sent in the frame of the slice in which it closes, unless that
frame already holds 256 clusters (see Cluster buffer and framer). Clusters
occupy 24 slots until they are written, and a hit that must open a
cluster while every slot is held closes the oldest open one first
(chapter Interface, "Clustering"). A hit is evaluated against the tower
state, its target and merge order are chosen in the next cycle, and each
merge and then the hit itself are applied one a cycle. The next hit is
evaluated in the cycle that applies the one before it, so clustering
takes 2 cycles per hit and one more for each cluster merged. The closed
clusters left at the end of a slice are written one a cycle.

Cluster buffer and framer
~~~~~~~~~~~~~~~~~~~~~~~~~

Closed clusters are written into the cluster buffer, used as a ring
across slices. The framer sends one frame per slice, with a header, two
words per cluster and a trailer with the CRC-16. The header carries the
cluster count, so the framer reads the clusters of a frame only after
clustering has handed the frame over, and a frame must fit in the buffer
whole. A frame therefore holds at most 256 clusters. Clustering counts
the clusters written for the current frame, and a registered flag set by
the 256th write stops further writes. The flush then hands the frame
over, and the closed clusters left over keep their slots until the next
slice from 0 to 13, in which they are the oldest and are written first.
Slices 14 and 15 write no cluster.

Within the rates given below, 262 clusters can fall to one frame, 256
records that each form a cluster of its own and 6 clusters carried in.
At most 6 clusters are open at a time, because the last hits of two open
clusters lie within 2 samples of each other and therefore on towers that
do not touch, and the 4 by 6 map has at most 6 such towers. If the
clusters left over from a frame and the clusters open at the end of its
slice are at most 6 together, the next frame takes from at most 6 + 256
clusters, less those still open at the end of its slice, so the same
holds again. Every left-over cluster is therefore sent in the next
frame, and from the 256th write of a frame to the end of its slice at
most 6 slots are held, far from the 24 at which a hit has to wait.

The full flag of the ring is exact, so that one frame can take all 256
rows. Clustering decides each write a cycle before it reaches the
buffer, and the framer registers two flags from the rows in use after
the current cycle, ``ring_full`` at 256 and ``ring_almost_full`` at 255.
A write is decided only with neither flag set, or with
``ring_almost_full`` alone while no other write is on its way. Every
term of the write decision is a flop, so the cap and the flags add no
logic to the slot selection.

The framer holds three frame descriptors, so the frames of slices 13, 14
and 15 can all wait while that of slice 13 is sent, and clustering takes
slice 0 of the next orbit at its close. The cluster buffer is read ahead
into a four-word output queue at the east edge, and ``up_ready`` drives
only the register enables of that queue.

Rates without loss
~~~~~~~~~~~~~~~~~~

No record is dropped while the hits stay within two rates.

.. list-table::
   :header-rows: 1
   :widths: 16 40 44

   * - rate
     - limit
     - derivation
   * - sustained
     - 256 records per slice, on average one record per sample clock for
       the whole block (40 M records a second)
     - A slice buffer holds 256 records. A slice of N records with M
       merges, which leaves W closed clusters to write after its last
       hit, is clustered in at most 2N + M + W + 18 cycles from its
       hand-over, and slice 13 with the empty slices 14 and 15 in 10
       more. The 18 cycles hold the idle and start states, 11 cycles for
       the first reads of the four group lists and for the last hit's
       choice and application, and the end, flush and frame states. The
       hand-over comes at most 9 cycles after the close, for the pending
       records. A hit merges at most 3 clusters, and the clusters merged
       or left were opened in the slice or carried into it, at most one
       per slot. From its close, a full slice therefore takes at most 749
       cycles with 210 merges, or 755 with 192 merges and 24 clusters
       left, and slice 13 at most 765. That is within the 853 cycles of
       a slice and the 787 of slice 13, so a slice is clustered before
       the next one is due to close. A hit
       that opens a cluster while every slot is held waits for a
       write-out. At most 6 clusters are open at a time, so such a wait
       needs 18 closed clusters held for writing.
   * - burst
     - 17 records of one group with coarse times in the first 80 samples
       of any slice, slice 0 of an orbit included
     - The records of a slice wait in the queues only until the slice
       before has closed, which takes until every included input shows
       a record or a watermark past its end. A quiet input's watermark
       passes the end 80 samples later. In that time a group keeps 16
       records in its partition hit queue and one in the merge's head
       register. Its top input queue and prefetch rows can be taken by
       watermark-only entries. Inside a slice a record waits for no
       other input. A quiet group's lanes may take a sample up to 4
       sample clocks after its capture, so records of the busy group up
       to sample 84 can reach the merge before the close, and they count
       towards the 17 as well.

Within a slice the merge takes one record a cycle, 3.3 records a
sample, for all groups together. A channel crosses at most every second
sample, so a partition forms at most 3 records a sample, and the
records of one group alone never fill its queues. Groups that together
form records faster than 3.3 a sample fill their queues, which
hold 29 entries per group (16 in the partition hit queue, 6 in the input
queue, 4 in the prefetch, and the partition's output register, the
queue's output register and the merge head). Two groups that each form 3
records a sample for 22 samples, 132 records in all, therefore lose
records although the slice stays within the sustained rate, which
assumes records spread over the slice rather than bunched in a few
samples. Two further cases hold records beyond the close that the burst
rate allows for. A group restarted shortly before a slice would close
holds that close until its first entry after the restart arrives, which
takes up to about 7 sample clocks. A hold that ends with a group
restarted after the close with no input included opens a slice whose
end lies in the past, which then closes within a few samples, so the
merge stalls at the next close until clustering has read the slice
before. Records that a busy group forms in such a wait beyond its 17
held are dropped in the partition. When every included group has records, the slice before closes
sooner and more records are carried. Beyond the sustained rate, a
record that finds 256 records of its slice written is dropped by the
merge and counted in the trailer of that slice's frame. Which records
these are depends on their order of arrival at the merge. Beyond the
burst rate, a record that finds its partition hit queue full is dropped
in the partition. It is not counted in any trailer, and the next record
of that partition carries the overflow flag, which the uplink frame does
not carry.

The reference model drops the records beyond the sustained rate in time
order, while the merge keeps the first 256 to arrive, so the testbench
compares the frame of such a slice, and that of the slice after it,
which takes its open clusters, by slice number and hit count alone. The model has no partition queue, because which records a full
partition queue drops depends on the cycle in which each entry moves, so
the testbench keeps its random traffic within the burst rate.

The uplink must take the frames as fast as they are formed. A frame
holds at most 256 clusters, so a slice gives at most 2 + 2 x 256 = 514
words, and the frames of slices 13, 14 and 15 together 518. ``up_ready``
must therefore be high in at least 514 of every 853 cycles, and 518 of
the 787 cycles of slice 13, on average. A stall is taken up first by the
four-word output queue, the two clusters read ahead and the free rows of
the cluster buffer. Clustering then goes on with its closed clusters
held in the slots, and the merge is delayed only when clustering has not
read the whole of a slice by the next close. At the sustained rate
``up_ready`` may stay low for at most 468 cycles (3.5 us) at a time in
mid-orbit, and 404 cycles (3.0 us) around the end of an orbit, where
slice 13 is 66 cycles shorter. These are the longest stalls that delayed
no close, started at every 20th cycle of a slice (every 25th around the
end of an orbit), in a simulation of clustering, the framer and the
output queue fed with full slices that close on time. The slices held
254 to 256 records, each a cluster of its own, also with 6 clusters
carried from one slice into the next, or in groups of five hits that
form one cluster with three merges, or in such groups in one slice of
each orbit and as clusters of their own in the others. Beyond these
limits clustering waits and the merge stalls at its next close. Records
that then find a partition hit queue full are dropped there and counted
in no trailer.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 22 34 16 10 18

   * - instance
     - kit macro
     - size (um)
     - count
     - wrapper
   * - raw delay line, filtered delay line
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - 702.83 x 136.97
     - 2 per partition
     - ``cfe_sram_2p_256x32``
   * - slice buffers 0 and 1
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - 596.48 x 118.78
     - 2
     - ``cfe_sram_1p_256x48``
   * - cluster buffer
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - 784.48 x 118.78
     - 1
     - ``cfe_sram_1p_256x64``

That is 4 x 2 + 3 = 11 macros. In every wrapper ``A_DLY`` and ``B_DLY``
are tied to 1, the BIST inputs are tied off and ``VDDARRAY!`` is joined
to VDD.

The Liberty of the kit gives a read access of 5.27 to 5.41 ns at the slow
corner. With the 5% late derate, the setup uncertainty and about 0.1 ns
of setup at the capturing flop, a 7.5 ns cycle leaves

   7.5 - 1.05 x 5.41 - 0.225 - 0.1 = 1.5 ns

for the clock skew and wire between the macro and that flop. Read data
is therefore registered at the macro pins with no logic in between, and
the clock pin of a macro must not arrive later than its capture flops.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 12 22 30

   * - clock
     - func period
     - shift period
     - setup uncertainty (func, shift)
     - where
   * - ``core_clk``
     - 7.5 ns
     - 50 ns
     - 0.225, 1.5 ns
     - top and every partition
   * - ``smp_clk0`` to ``smp_clk3``
     - 25 ns
     - 50 ns
     - 0.75, 1.5 ns
     - group clock unit N, then partition N as ``smp_clk``
   * - ``cfg_clk``
     - 25 ns
     - 50 ns
     - 0.75, 1.5 ns
     - top

Setup uncertainty is 3% of each period, and hold uncertainty is 0.05 ns
for every clock. All clocks are mutually asynchronous. Every crossing is
bounded by ``set_max_delay -ignore_clock_latency`` of at most 7.5 ns and
cut for hold. No clock groups are used. In ``shift`` these bounds start
at register clock pins, because a reset port that reaches a synchronizer
on another clock carries the tester's 40% and is timed against the shift
period instead.

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 58

   * - mode
     - ``scan_en``
     - ``test_mode``
     - clocks
   * - ``func``
     - 0
     - 0
     - as above
   * - ``shift``
     - 1
     - 1
     - every clock at 20 MHz from its own port

Each level has one SDC per mode, ``constraints/<level>.func.sdc`` and
``constraints/<level>.shift.sdc``.

Resets
------

Each domain has its own reset port. The reset asserts asynchronously and
is released through a two-flop synchronizer on the clock of its domain.
In ``test_mode`` the synchronizer output is replaced by the port, so that
resets can be controlled in shift and are timed for recovery and removal
in both modes. No reset passes through a port register.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - port
     - synchronizer
     - a reset of this domain alone
   * - ``core_rst_n``
     - one, at the top, placed at the centre of its loads
     - Clears the core domain of the top and of all four partitions, which
       release in the same ``core_clk`` cycle. Also clears the sample side
       of every partition (capture, sample-side pedestals, FIFO write side)
       through the group clock units, and the packet decoder and the
       write side of the configuration FIFO through the config unit's
       synchronizer on ``cfg_clk``, so a command that arrives during a core
       reset or at the first two ``cfg_clk`` edges after it is lost. The
       run levels of the groups are kept. The coarse time counters keep
       running.
   * - ``smp_rst_nN``
     - in group clock unit N, on the free-running ``smp_clkN``, and in the
       config unit, on ``cfg_clk``
     - Clears group clock unit N (counter to 0, run state to running) and
       the sample side of partition N, and sets the group's run level in
       the config unit to running, so no stop sent before the reset acts
       after it. The core side of partition N clears its FIFO read side
       and its lane history, and the top clears the aligned flag and the
       input queue of group N. Other groups and the core keep running
       unchanged.
   * - ``cfg_rst_n``
     - in the config unit, on ``cfg_clk``
     - Clears the packet decoder and the write side of the configuration
       FIFO. The core side clears the read side. Register values and the
       run levels are kept.

The core synchronizer output drives every core flop of the top and of the
four partitions. The group synchronizer output drives the ``smp_rst_n``
pin of its partition directly, so a group reset reaches the sample flops
during a commanded stop as well.

A port accepts nothing while the logic behind it is in reset. The top
holds ``hit_ready`` low while its core side is in reset. A partition sends
no entry while its core side is in reset or cleared. A FIFO reports full
to its write side while its read side is in reset, so samples captured
then are not written, and a register write decoded while the core side is
in reset is discarded.

Every async FIFO and handshake is cleared from both ends. Each side sees
the reset of the far side through a reset synchronizer on its own clock
and clears itself synchronously, so an asynchronous reset of one side
never disturbs a flop that running logic on the other side reads. The
pointer synchronizers have one stage more than that reset synchronizer,
so a pointer cleared by the far reset arrives no earlier than the reset
itself and is masked. A reset on either side leaves the FIFO empty.
Because a core reset also clears the sample sides and the configuration
write side directly, a core reset shorter than a sample or ``cfg_clk``
period is never missed by the slower side.

After its own reset, or after a loss of its free-running clock, a group is
unaligned until 32 samples after it applies a time-counter reset, and then
takes part from its first watermark of the new count. Its records are
dropped and counted in that time.

Clock stop and restart
----------------------

A stop command sets the group's run level in the config unit, and the
group clock unit drops ``smp_run`` at the first free-running edge after
its synchronizer of that level, so the capture pipeline empties. The gate
closes one edge later while the clock is low. The coarse time counter
keeps running on the free-running clock, so the group stays aligned and
applies every time-counter reset during the stop. A restart command
raises ``smp_run`` together with the gate enable. The first sample
captured carries the start marker and the counter value of its own edge,
and the lanes process it from zero history. A stop of a stopped group
and a restart of a running group do nothing.

The budget from the ``cfg_clk`` edge that takes the restart byte to the
``smp_clk`` edge that writes the first sample into the partition FIFO is
10 sample clocks. The sample and downlink clocks have the same period, so
cycles of both count alike.

.. list-table::
   :header-rows: 1
   :widths: 50 20

   * - step
     - sample clocks
   * - decode of the last byte
     - 1
   * - phase of ``smp_clkN`` against ``cfg_clk``
     - up to 1
   * - run level synchronizer, with one edge for a missed setup window
     - 3
   * - sequencer, raising ``smp_run`` with the gate enable
     - 1
   * - clock gate
     - 1
   * - capture
     - 1
   * - FIFO write
     - 1
   * - total in the worst phase
     - 9

One sample clock of margin remains. No synchronizer sits on the gated
clock in this path. The pedestal request and the combined sample-side
reset are synchronized on the free-running clock, so neither adds edges
after the gate opens. The pedestals of the first request made during the
stop are in place at the first gated edge, and later writes follow within
9 samples (see Capture and pedestals).

A sample clock stopped by the ADC freezes the whole group, time counter
included. The core domain sees the divided toggle stop and clears the
aligned flag, whether the group was running or stopped by command. The
group returns after its next time-counter reset, from its first
watermark of the new count. A stop or restart sent during such a stop
changes only the run level, and the group clock unit applies it at the
third edge after the clock resumes.

The toggle of a stopped clock stays unchanged for one sample period more
than the stop, and the detector needs 16 core cycles (120 ns) without a
change. It therefore sees a stop of 5 sample periods or more, one of 4
only in some phases of the core clock, and never one of 1 to 3 missing
pulses. After a stop it does not see, the group stays aligned and its
coarse times are late by the length of the stop until the next
time-counter reset. A stop by the ADC must therefore last at least 5
sample periods, and a shorter one is not allowed.

Coarse time
-----------

The coarse time counts sample clocks in 14 bits and only moves forward.
Bits 11:0 count samples within an orbit and bits 13:12 count orbits. The
time-counter reset carries a 2-bit orbit number O, and each running group
loads ``{O, 12'd0}`` into its counter. The sender defines O and steps it
once per orbit of 3,564 samples. No reset inside the block can lose it,
so a group that was reset or stopped by the ADC comes back in the same
orbit as the others. Counts 3,564 to 4,095 never occur on a running group.
Slices 14 and 15 of every orbit therefore hold no record, and slice 13
holds 236 samples.

Times are compared as signed 14-bit differences, which is valid while the
inputs lie within 8,192 samples of each other. Differences across an
orbit boundary include the 532 unused counts. Clustering therefore uses
the real distance defined in the chapter Interface, which removes them,
so hits at count 3,563 of one orbit and count 0 of the next are 1 sample
apart.

Floorplan
---------

The block is a rectangle of 3,548.16 by 2,472.12 um, fixed at RTL freeze
together with the partition's outline of 839.52 by 1,663.20 um. Both
outlines are set as figures in the flow settings (``CORE_WIDTH`` and
``CORE_HEIGHT``) and no longer follow the netlist's area. Four partitions stand side by side along the south edge in group order from west to east,
with plain channels of 50 um between them. A strip of 40 um along the
south edge holds the port buffers of the top and the four group clock
units, each under its own partition. The top region runs along the north
edge and is 722.0 um high.

The three top macros sit on the north edge with their pins facing south.
The slice buffers lie on either side of the centre line, where
``core_clk`` enters between them, and the cluster buffer lies at the east
end. The merge lies under the slice buffers, clustering east of it, and
the framer and the config unit at the east end beside their ports. Each
input queue lies above its partition.

In each partition the capture, pedestal and FIFO logic form a band along
the south edge beside the ADC pins. The two delay-line macros stand
upright against the west and east core edges with their pin edges facing
the centre. The east macro is the mirror of the west one, so bit 0 lies
at the south end of both. Between them lane 0 lies in the southern half,
beside bits 15:0 of both macros, and lane 1 north of it beside bits
31:16. Hit ordering, the register
file and the north pins lie above the lanes. The FIFO read side lies in
the south band, so ``ped_req`` leaves on the south edge beside the group
clock unit that synchronizes it. The floorplan check holds the macro
orientations, R90 in the west and MXR90 in the east.

The partition grid has Metal1 rails joined to TopMetal1 straps at a
50 um pitch through via stacks, and no Metal5 straps. Metal5 runs
horizontal on this kit, parallel to the rails, so it crosses no rail and
gets no vias to them (run ``cfe_group_pdn_metal5``). The upright macros
have their Metal4 supply pins running east to west, so the TopMetal1
straps cross them and join them through Metal4 to TopMetal1 stacks.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - level
     - routing layers
     - power grid
   * - partition
     - Metal1 to Metal5
     - Metal1 rails joined to TopMetal1 straps
   * - top
     - up to TopMetal2
     - TopMetal2, joined to the partition grids by a macro grid

TopMetal2 is the only top layer over the partitions, so top signals that
run north to south use the channels.

Clocking and budgets between levels
-----------------------------------

The targets hold at the slow corner with 5% OCV, so the budgets below are
nominal figures that leave room for the derate. Skew is the largest
difference in clock arrival between two registers of a domain at the
slow corner, with the late derate on one and the early derate on the
other, less common path pessimism and without uncertainty. The flat-timing
script measures skew and insertion delay across both levels.

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - item and target
     - top
     - partition
   * - ``core_clk`` insertion, 5.1 ns from the port
     - at most 2.45 ns to the partition pin
     - at most 2.4 ns
   * - sample clock insertion, 4.6 ns
     - at most 3.15 ns through the gate to the partition pin
     - at most 1.2 ns
   * - ``cfg_clk`` insertion, 2.7 ns
     - at most 2.55 ns
     -
   * - ``core_clk`` skew, 0.5 ns in a partition, 0.8 ns across
     - top registers matched to partition registers within 0.3 ns
     - arrival spread within 0.25 ns
   * - sample clock skew, 0.5 ns
     - every ``smp_clkN`` register, on both branches, matched to the
       partition registers within 0.25 ns
     - arrival spread within 0.25 ns
   * - core reset release, one 7.5 ns cycle
     - 2.3 ns from the synchronizer clock pin to each partition pin
     - 3.2 ns from the pin to the last reset pin
   * - reset pins in ``shift``, 20 ns (40%) from the tester
     - at most 6 ns from the port to each partition pin
     - both reset pins taken at 26 ns, and at 0 ns for removal
   * - static IR drop, 3% per rail
     - 1%
     - 2%

The insertion budgets are the targets divided by the late derate. For
``core_clk`` 5.1 / 1.05 = 4.86 ns allows 2.45 + 2.4 = 4.85 ns, for the
sample clocks 4.6 / 1.05 = 4.38 ns allows 3.15 + 1.2 = 4.35 ns, and for
``cfg_clk`` 2.7 / 1.05 = 2.57 ns allows 2.55 ns. The top carries most of
the sample clock delay, so its registers on the free-running branch are
delayed to match the partition registers, which keeps the boundary free
of hold buffers.

The tree builder takes each partition's clock insertion from the
minimum and maximum clock tree paths of its timing view. After the tree,
each partition clock pin is delayed by ``buf_4`` cells beside it until
the pin's arrival plus the mean of those two paths reaches the mean
arrival at the top's registers of the same clock, at the slow corner
(``flow/partition_clocks.tcl``). A pin that already arrives later is left
as it is.

One place uses skew on purpose. The enables of the prefetch row clock
gates come from one gate fed by group 3's run state, merge enable and
aligned flag, and the gated clocks arrive about 1.4 ns before the
registers that launch those enables. The ECO stage on the routed top
(``flow/eco.tcl``) clocks those three registers at least 1.0 ns early
from a net higher up their branch, where each one's own input path keeps
its setup margin (``ECO_EARLY_CLOCK`` in ``flow/noyon_cfe.mk``). The skew
figures leave them out and the skew script lists them.

The core reset must release about 25,000 flops in all four partitions
within one cycle. From the 7.5 ns period are taken the setup uncertainty
(0.225 ns), the matching between levels (0.3 ns), the clock OCV
(0.48 ns) and the data OCV (0.35 ns), and the rest is divided by the
late derate:

   (7.5 - 0.225 - 0.3 - 0.48 - 0.35) / 1.05 = 5.85 ns

Less about 0.35 ns of recovery this leaves 5.5 ns, shared as 2.3 ns at
the top and 3.2 ns in the partition. If the trial layout misses these
figures, the last stage of the synchronizer is clocked about 1 ns early
from a branch near the root.

The placement stage builds the core reset distribution before any
repair (``flow/reset_tree.tcl``). The synchronizer, the bypass mux and a
``buf_16`` root stand at the centre of all the loads. The top's own reset
pins are split at the median of the longer side into clusters of at most
eight, each driven by a ``buf_8`` at its centre, in three levels for the
2,037 pins. Each partition pin has a ``buf_16`` of its own beside it, fed
from a ``buf_16`` trunk at the root, so the four partitions are reached
in the fewest stages.

The static IR drop of 3% per rail is shared between the levels, because a
cell in a partition sees the drop of its partition grid on top of the
drop of the top grid at the partition supply pins. The top has 1% and
each partition 2%.

Scan and clock gating
---------------------

Every flop is a scan flop except the first stage of each synchronizer, on
which no chain ends. Chains never mix clock domains, so no lockup latches
are needed, and they are balanced within a domain. Each partition has
eight chains, six on ``core_clk`` and two on ``smp_clk``. The top adds
seven chains of its own, two on ``core_clk``, one on ``cfg_clk`` and one
for each group clock unit on its free-running ``smp_clkN``, 39 in all.
In ``shift`` every clock runs at 20 MHz from its own
port, and the scan ports are timed at 40% of that period.

Register banks with an enable (FIFO rows, queue entries, configuration
registers) are clock-gated through ``cfe_clock_gate``, a wrapper around
``sg13g2_slgcp_1`` whose test enable is ``scan_en``. The group clock gate
uses the same cell. Its latch follows the enable only while the clock is
low, so the gated clock starts and stops with whole pulses, and
``scan_en`` opens it in shift.

Sizes and margins
-----------------

Partition size follows from a starting utilization of 53%, taken as the
standard-cell area of the scan-inserted netlist before any repair, over
the core area less the macros and their halos. The plan estimated

* about 6,000 scan flops of 63.5 um2 and 11,000 other cells of about
  9 um2, 480,000 um2 in all, which at 53% need 905,700 um2,
* two upright macros of 136.97 by 702.83 um with halos of 20 um on their
  three inner sides, 116,700 um2 each.

The sum of 1,139,000 um2 gave a core of about 755 by 1,510 um at the
aspect ratio of 1:2. The synthesized partition replaced this estimate.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - partition figure
     - measured
     - run
   * - standard-cell area of the scan netlist
     - 587,454 um2
     - floorplan check (``make check-floorplan``)
   * - core area outside the macros and halos
     - 1,110,972 um2
     - floorplan check (``make check-floorplan``)
   * - starting utilization
     - 52.9%
     - floorplan check (``make check-floorplan``)
   * - core
     - 819.36 x 1,640.52 um
     - ``cfe_group_signoff_4``
   * - die
     - 839.52 x 1,663.20 um
     - ``cfe_group_signoff_4``
   * - cells from synthesis
     - 23,142
     - ``cfe_group_signoff_4``
   * - placed cells
     - 30,824
     - ``cfe_group_signoff_4``

The partition is about twice its planned size with ``LANES`` = 2, the
planned value, at 30,824 placed cells against the 17,000 of the plan.
One lane would halve the channels of each group, so ``LANES`` stays 2
and the larger size is accepted.

Four partitions of 839.52 um and three channels of about 50 um take
about 3,508 um of the block's width of 3,548.16 um. The top's own logic
has 34,404 cells from synthesis against the 12,000 of the plan (run
``noyon_cfe_route_overflow``). Its region, first sized for a starting
utilization of 50% of the top's scan netlist, overflowed at global
route. It was then sized for 35% (run ``noyon_cfe_floorplan_area``),
and at RTL freeze, with 36,343 cells and 783,108 um2 in the scan netlist,
that gave a core of 3,507.84 by 2,426.76 um and a die of 3,548.16 by
2,472.12 um. These figures are now fixed. The specification's limit on
the die area is 8,860,000 um2 for the top and 1,410,000 um2 for the
partition, about 1% above the 8,771,329 and 1,396,277 um2 of the two
outlines.

.. list-table::
   :header-rows: 1
   :widths: 28 42 30

   * - item
     - derivation
     - margin
   * - lane throughput
     - three channels at 40 MS/s take 120 of the 133 M cycles a second
     - 13 M cycles (10%) of bubbles
   * - FIFO drain
     - one word per three-cycle rotation, 44.4 M a second against 40 M
     - 11%
   * - clustering
     - 2 cycles per hit and one per merge, at most 755 cycles from the
       close for a full slice against the 853 cycles of 6.4 us
     - 98 cycles, and 22 in the 236-sample slice 13
   * - merge drain
     - one hit per cycle against at most 256 stored per 853 cycles
     - a factor of 3.3
   * - clusters per frame
     - at most 256, the rows of the cluster buffer, against up to 262
       due within the rates
     - at most 6 clusters left over, so 18 of the 24 slots are free at
       the start of a slice
   * - uplink words
     - at most 2 + 2 x 256 = 514 words per slice
     - 339 of 853 cycles with ``up_ready`` low
   * - uplink stall
     - output queue, read-ahead, free rows of the cluster buffer and the
       clustering margin, by simulation
     - 468 cycles in mid-orbit, 404 around the end of an orbit
   * - uplink ports
     - 7.5 - 4.9 - 0.225 ns for ``up_ready`` to the queue enables, and
       for clock to output
     - 2.375 ns each
   * - restart
     - 9 sample clocks in the worst phase
     - 1 of 10
   * - watermark lag
     - 80 samples against a peak window of up to 64
     - 16 samples

Results as built
----------------

The layouts that ship are the partition of run ``cfe_group_signoff_9``
and the top of run ``noyon_cfe_eco_15``, both from release build 4, one
``make signoff`` of a clean clone of commit 9842ad6
(``runs/release_build_4.rst``). The top's final database reads as that
of the earlier run ``noyon_cfe_eco_13`` (``runs/noyon_cfe_eco_13.rst``),
which release build 3 rebuilt byte for byte.
Their figures come from the sign-off runs named in the table and from the
project's own checks on the same layouts.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - measured
     - run
   * - partition setup and hold, as the sign-off records them
     - +0.629 ns, +0.061 ns
     - ``cfe_group_signoff_9``
   * - partition power
     - 64.51 mW
     - ``cfe_group_signoff_9``
   * - top setup (functional mode, slow corner) and hold (fast corner)
     - +0.192 ns, +0.066 ns
     - ``noyon_cfe_signoff_15``
   * - top setup in scan shift
     - +3.770 ns
     - ``noyon_cfe_signoff_15``
   * - top power, IR drop of the worst rail
     - 291.77 mW, 0.118%
     - ``noyon_cfe_signoff_15``
   * - flat timing across both levels (own check)
     - 0 misses; functional setup +0.097 ns, hold +0.021 ns; removal in
       scan shift +0.136 ns
     - ``make flat-timing`` on the layouts above
   * - scan shift, chains flushed
     - 39 of 39 at the top, 8 of 8 in the partition
     - ``make scan-shift-sim`` on the final netlists
   * - group stop and restart latency
     - 12 of 12 restarts, 5.13 to 5.94 sample clocks against 10
     - ``make restart-sim`` on the RTL and the final netlists

The clock skew misses are open; the README lists them with their cause
and the attempts made.
