Interface
=========

Noyon-CFE takes four ADC groups of six channels, a downlink configuration
stream and a core clock, and sends clusters of hits on a 32-bit uplink.
This chapter gives what is seen at the ports and registers of both levels,
fully enough to build a testbench from. Times are in sample clocks unless
a unit is given.

Sample word
-----------

Each channel delivers one 16-bit word per sample clock.

===========  =====  ==================================================
field        bits   meaning
===========  =====  ==================================================
sample       13:0   ADC code, unsigned
gain         14     gain scale of the sample
parity       15     even parity, so the XOR of all 16 bits is 0
===========  =====  ==================================================

Channel ``k`` (0 to 5) of a group occupies ``adc_data[16k+15:16k]``.
A sample with a parity error is still processed. Its error is carried
into the flags of any hit whose peak window contains it.

A code of 16383 is saturated.

Top-level ports
---------------

=====================  ======  =========  ====================================================
port                   dir     clock      function
=====================  ======  =========  ====================================================
``core_clk``           in                 core clock, 133 MHz
``core_rst_n``         in      async      core reset, active low
``smp_clkN``           in                 sample clock of group N (N = 0 to 3), 40 MHz
``smp_rst_nN``         in      async      reset of group N, active low
``adcN_data[95:0]``    in      smp_clkN   six sample words of group N
``cfg_clk``            in                 downlink clock, 40 MHz
``cfg_rst_n``          in      async      configuration reset, active low
``cfg_data[7:0]``      in      cfg_clk    downlink byte
``cfg_frame``          in      cfg_clk    high on the first byte of a packet
``up_data[31:0]``      out     core_clk   uplink word
``up_valid``           out     core_clk   ``up_data`` holds a word
``up_ready``           in      core_clk   the serializer takes the word
``scan_en``            in                 scan shift enable
``test_mode``          in                 test mode, bypasses reset synchronizers
``scan_in[38:0]``      in                 scan chain inputs
``scan_out[38:0]``     out                scan chain outputs
=====================  ======  =========  ====================================================

In functional mode ``scan_en`` and ``test_mode`` are 0.
Chains 0 to 31 run through the partitions (eight per partition, chain
``8N+i`` is chain ``i`` of group N). The top's own flops form chains 32
and 33 (``core_clk``), 34 (``cfg_clk``) and 35 to 38 (the free-running
``smp_clk0`` to ``smp_clk3`` of the group clock units), one clock domain
per chain.

Partition ports (``cfe_group``)
-------------------------------

=====================  ======  =========  ====================================================
port                   dir     clock      function
=====================  ======  =========  ====================================================
``smp_clk``            in                 gated sample clock from the group clock unit
``smp_rst_n``          in      async      sample-side reset, released on the free-running
                                          sample clock
``smp_run``            in      smp_clk    capture enable, rises with the gate enable
``smp_time[13:0]``     in      smp_clk    coarse time of the sample captured at this edge
``smp_ped_req``        in      smp_clk    pedestal load request toggle, synchronized by the
                                          group clock unit
``adc_data[95:0]``     in      smp_clk    six sample words
``ped_req``            out     core_clk   pedestal load request toggle
``core_clk``           in                 core clock
``core_rst_n``         in      async      core reset from the top's synchronizer
``reg_valid``          in      core_clk   register write strobe
``reg_addr[7:0]``      in      core_clk   register address
``reg_data[15:0]``     in      core_clk   register write data
``hit_valid``          out     core_clk   ``hit_data`` and ``hit_wm`` hold an entry
``hit_record``         out     core_clk   the entry carries a hit record
``hit_data[47:0]``     out     core_clk   hit record
``hit_wm[13:0]``       out     core_clk   watermark carried by the entry
``hit_ready``          in      core_clk   the top queue has room for at least four entries
``scan_en``            in                 scan shift enable
``test_mode``          in                 test mode
``scan_in[7:0]``       in                 scan chain inputs (chains 0 to 5 core, 6 and 7 sample)
``scan_out[7:0]``      out                scan chain outputs
=====================  ======  =========  ====================================================

Every partition port except the clocks, the resets and the test controls
is registered next to its pin. The partition sends an entry in each cycle
in which its registered copy of ``hit_ready`` is high and it has an entry.
``hit_ready`` is a space indication, not a handshake, so up to three
entries can arrive after it falls. The top input queue therefore
deasserts ``hit_ready`` while fewer than four of its entries are free.

========================  =======  ==================================================
queue                     entries  contents
========================  =======  ==================================================
partition hit queue       16       records only, written by the two lanes, up to two
                                   a cycle
top input queue           6        records and watermark-only entries
merge prefetch            4        records and watermark-only entries, sent against
                                   credits
merge head register       1        the entry that the merge compares
========================  =======  ==================================================

A watermark-only entry is formed as it is sent and takes no row of the
partition hit queue. A record that finds the partition hit queue full is
dropped, and the next record written carries the overflow flag. When two
records arrive in one cycle with one row free, the first in hit order is
kept. A partition whose records cannot leave therefore keeps 16 of them,
and drops from the 17th on.

Hit record
----------

==========  =====  ==============================================================
field       bits   meaning
==========  =====  ==============================================================
channel     47:43  channel, 0 to 5 in the partition, ``6N + k`` at the top
coarse      42:29  coarse time of the last sample before the CFD zero crossing
fine        28:24  interpolated crossing, in 1/32 of a sample after ``coarse``
energy      23:6   peak of the moving average, shifted and clipped to 18 bits
pileup      5      a second crossing fell inside the peak window
parity      4      a sample inside the peak window had a parity error
gain        3      gain bit of the sample at the crossing
saturated   2      a sample inside the peak window was saturated
start       1      first hit of the channel after a history clear
overflow    0      records of this partition were dropped ahead of this one
==========  =====  ==============================================================

Records leave each partition in order of (coarse, fine, channel), with
coarse compared as a signed 14-bit difference.

Watermark
---------

Every entry carries ``hit_wm``, the coarse time below which the partition
will send no further record. It is the coarse time of the sample that the
lanes accepted most recently, less 80 samples of real time. That is
``t - 80`` when ``t[11:0] >= 80`` and ``t - 612`` otherwise, so that the
532 counts that an orbit skips are not counted. An entry without a record
(``hit_record`` = 0) is sent only when the partition's output queue is
empty and the watermark has moved since the last entry. A watermark never
passes a record that is still queued behind it.

The lanes accept a sample at most 4 sample clocks after its capture. The
watermark that an entry takes as it is formed therefore lies at most 85
samples of real time behind the newest sample captured.

Coarse time
-----------

The group clock unit counts sample clocks on the free-running
``smp_clkN`` in a 14-bit counter that wraps. Bits 11:0 count samples
within an orbit, and bits 13:12 count orbits. A time-counter reset
command carries a 2-bit orbit number ``O``. Every running group that sees
it loads ``{O, 12'd0}`` into its counter, so all groups agree on the orbit
however long any of them was stopped or reset. A group loads it at the
fourth or fifth ``smp_clkN`` edge after the ``cfg_clk`` edge that takes the
command byte, more than 3 and at most 5 sample clocks later, and the
sample captured at the next edge carries ``{O, 12'd0}``. The sender
increments ``O`` once per orbit of 3,564 samples, so counts 3,564 to 4,095
of each orbit never occur on a running group.

Times are compared as signed 14-bit differences. The real distance
between two times ``a`` and ``b`` of orbits ``p`` and ``q`` is
``3564 (q - p mod 4) + min(b[11:0], 3564) - min(a[11:0], 3564)``.
Clustering uses the real distance.

Downlink packets
----------------

``cfg_frame`` is high with the first byte of a packet. The packet length
follows from the first byte. A packet is decoded at the ``cfg_clk`` edge
that takes its last byte. A frame strobe that arrives before a packet is
complete starts a new packet and the incomplete one is discarded.

=========  ================  ======  ===============================================
opcode     first byte        bytes   action
=========  ================  ======  ===============================================
write      ``1TTT_0000``     4       write ``{byte2, byte3}`` to register ``byte1``
                                     of target ``TTT``: 0 to 3 partition N,
                                     4 the top, 7 every partition
stop       ``0001_00NN``     1       stop group NN
restart    ``0010_00NN``     1       restart group NN
time rst   ``0011_00OO``     1       time-counter reset of every group, orbit OO
=========  ================  ======  ===============================================

Any other first byte is ignored together with the bytes that follow it up
to the next frame strobe.

Partition registers
-------------------

All registers are write-only from the downlink and cleared by the core
reset. A write reaches the partition 1.5 to 1.9 sample clocks after the
``cfg_clk`` edge that takes the last byte of its packet, at the sixth
``core_clk`` edge after it, or at the seventh when the first of them
falls within the capture window of the config FIFO's pointer
synchronizer.

========  ===================  ======  ========  ==================================================
address   name                 bits    reset     function
========  ===================  ======  ========  ==================================================
0x00-05   ``PEDESTAL0-5``      13:0    0         pedestal of channel 0 to 5
0x08      ``DECON_WINDOW``     5:0     15        window M of the deconvolution, M - 1
0x09      ``AVG_WINDOW``       5:0     7         window L of the moving average, L - 1
0x0A      ``DECON_COEF``       7:0     0         deconvolution coefficient K
0x0B      ``CFD``              5:0     0x23      bits 2:0 delay D - 1, bits 5:3 fraction F
0x0C      ``THRESHOLD``        15:0    200       arming threshold on the moving average
0x0D      ``ENERGY_SHIFT``     2:0     0         right shift of the energy
0x0E      ``CHANNEL_ENABLE``   5:0     0x3F      channels that may form hits
========  ===================  ======  ========  ==================================================

A write to ``DECON_WINDOW`` or ``AVG_WINDOW`` takes effect at the next
history clear, which the write itself requests. The lanes read behind
capture, so that clear lands on a sample captured in the 3 sample clocks
before the write reaches the partition, or on the first sample after the
restart when the group is stopped.

A write to ``DECON_COEF``, ``CFD``, ``THRESHOLD``, ``ENERGY_SHIFT`` or
``CHANNEL_ENABLE`` is in force for every sample captured after the write
reaches the partition. It can also reach samples captured up to 7 sample
clocks before, and the three channels of a lane may take it one sample
apart. ``ENERGY_SHIFT`` applies to a hit at the last sample of its peak
window.

A write to ``PEDESTAL0-5`` updates a staging copy on ``core_clk``. The
staging copy is loaded into the sample side, all six words at once,
through a request and acknowledge toggle pair. A write made while a
request is outstanding is sent by the next request. A write in traffic is
in force at most 9 samples after it. While a group is stopped, the request
is synchronized by the group clock unit on the free-running clock, so the
pedestals of a request made during the stop are loaded on the first gated
edge after the restart. Writes made while that request is still
outstanding follow with the next request, at most 9 samples after the
restart, so all six pedestals are in force from the first sample only when
they are written before the stop or as the first pedestal write during it.

Top registers
-------------

========  ===================  ======  =======  =================================================
address   name                 bits    reset    function
========  ===================  ======  =======  =================================================
0x00      ``GROUP_ENABLE``     3:0     0xF      groups whose records enter the merge
========  ===================  ======  =======  =================================================

Filter arithmetic
-----------------

For channel ``k`` and sample ``n`` with sample code ``s[n]``:

* ``x[n] = s[n] - P_k``, signed 15 bits, with ``P_k`` the pedestal.
* ``S[n] = S[n-1] + x[n] - x[n-M]``, the sum of the last M samples.
* ``d[n] = sat16(x[n] - x[n-M] + ((S[n-1] * K) >>> 8))``, the
  deconvolved value, saturated to signed 16 bits.
* ``y[n] = T[n] = T[n-1] + d[n] - d[n-L]``, the moving average (a sum, not
  divided by L), signed 22 bits.
* ``c[n] = ((y[n] * F) >>> 3) - y[n-D]``, the CFD signal.

Samples before a history clear read as 0 (``x[n-M]`` until M samples
have been written, ``d[n-L]`` until L, and ``y[n-D]`` until D). Samples
are numbered from 0 at the last history clear. A channel arms after a
sample whose ``y`` exceeds ``THRESHOLD`` (unsigned compare of a positive
``y``), so the arming sample itself cannot cross. An armed channel crosses
at sample ``n`` when ``n >= M + L``, ``c[n-1] > 0`` and ``c[n] <= 0``.
Then ``coarse`` is the time of sample ``n - 1`` and
``fine = min(31, floor(32 * c[n-1] / (c[n-1] - c[n])))``. The ``gain``
flag is the gain bit of sample ``n``. The channel then holds a peak window
of L samples, ``n`` to ``n + L - 1``. ``energy`` is the largest ``y`` in
the window, shifted right by ``ENERGY_SHIFT``, clipped to 0 to 262,143.
``parity`` and ``saturated`` are ORed over the raw samples of the window.
A crossing inside an open window sets ``pileup`` on the open hit and
starts no new one. The hit is released after the window's last sample.
The channel disarms at the crossing and rearms after a sample whose ``y``
is below ``THRESHOLD`` (the crossing sample itself counts) followed, at
any later sample, by one that exceeds it. Arming does not wait for the
windows to fill. ``start`` is set on the first hit that the channel forms
after a history clear, whether or not the queue later drops it. A channel
whose ``CHANNEL_ENABLE`` bit is 0 starts no hit, but arms and disarms as
an enabled channel does.

A history clear happens on the start marker (the first sample after a
reset of either side or a restart, or after a sample lost to a full
FIFO) and on a window write. It discards open windows and disarms every
channel. A reset of the sample side also discards every hit not yet written into the output
queue and empties the queue, so records whose windows ended within 8 samples before the reset
can be lost. The FIFO's write side stays full for the first two sample
edges after its own reset, so up to two samples after a sample-side
reset are not written, and the start marker goes with the first sample
that is.

The sample-side pedestals are cleared by the sample-side reset. Once the
core side sees the sample side out of reset, it sends the staged
pedestals again. Samples captured before they arrive, at most 9 after the
release, are subtracted with a pedestal of 0.

Uplink frame
------------

One frame is sent for each slice of 256 coarse times, in slice order.
Which clusters each frame holds is given under "Clustering".

===========  =========================================================================
word         content
===========  =========================================================================
header       ``[31:24]`` 0xC5, ``[23:18]`` slice number, ``[17:9]`` clusters in the
             frame, ``[8:0]`` hits written into the slice
cluster 0    ``[31:27]`` seed channel, ``[26:13]`` coarse time of the first hit,
             ``[12:8]`` its fine time, ``[7:3]`` hits in the cluster (saturates at 31),
             ``[2]`` pileup, ``[1]`` parity, ``[0]`` saturated, ORed over the hits
cluster 1    ``[31:8]`` energy sum (saturates), ``[7:0]`` real distance from the first
             to the last hit, clipped to 255
trailer      ``[31:16]`` records dropped since the previous trailer (saturates),
             ``[15:0]`` CRC-16
===========  =========================================================================

The CRC is CRC-16/CCITT (polynomial 0x1021, initial value 0xFFFF, no
reflection, no final XOR) over the header and cluster words, most
significant bit first.

A word is transferred at each ``core_clk`` edge at which ``up_valid`` and
``up_ready`` are both high. Once ``up_valid`` is high, it stays high and
``up_data`` stays stable until the word is transferred.

Clock stop and restart
----------------------

The config unit holds a run level for each group. A stop command sets it
to stopped and a restart command to running, one ``cfg_clk`` edge after
the edge that takes the byte. The level holds until the next command for
that group or a reset of the group, so the last command for a group
decides its run state. The group clock unit synchronizes the level on the
free-running ``smp_clkN``. A stop drops ``smp_run`` of its group at the
next free-running edge after that synchronizer, and the gate closes one
edge later, while the clock is low. The group's coarse time counter keeps
running. A restart raises ``smp_run`` together with the gate enable. The
first sample captured after a restart carries the start marker and the
counter value of its own edge. While ``smp_clkN`` runs, the time from the
``cfg_clk`` edge that takes the restart byte to the ``smp_clk`` edge that
writes the first sample into the partition FIFO is at most 10 sample
clocks. A stop of a stopped group and a restart of a running group do
nothing.

The merge leaves a group out from the core cycle in which its stop is
seen until its first watermark after the restart. A stop may last any
time, as long as time-counter resets go on once per orbit (see "Merge and
slices"). A group whose clock is stopped by the ADC (no command) freezes,
time counter included.

Each group clock unit divides the free-running ``smp_clkN`` by two and
sends the result to the core domain. When that toggle has not changed
for 16 core cycles, the group's aligned flag is cleared, whether the group
is stopped by command or not.

A stop of ``smp_clkN`` by the ADC must last at least 5 sample periods,
and a shorter stop is not allowed. Such a stop always clears the aligned
flag, and the group takes part again after the next time-counter reset,
as given under "Resets". A stop or restart sent while the ADC holds
``smp_clkN`` changes ``smp_run`` at the third free-running edge after the
clock resumes, and of several commands sent in that time only the last
counts.

Resets
------

Every reset asserts asynchronously and releases through its own
synchronizer, two flops on its own clock. In ``test_mode`` each
synchronized reset is replaced by its port.

* ``core_rst_n`` clears the whole core domain of the top and of all four
  partitions, which release in the same ``core_clk`` cycle. It also
  clears the sample side of every partition (capture, sample-side
  pedestals, FIFO write side), through each group clock unit, which
  combines it with the group reset on the free-running sample clock, and
  the packet decoder and the configuration FIFO's write side, through the
  config unit's synchronizer on ``cfg_clk``. A command that arrives during
  a core reset or at the first two ``cfg_clk`` edges after it is lost. It
  does not clear the coarse time counters or the run levels of the groups.
* ``smp_rst_nN`` clears group N's clock unit (counter to 0, run state to
  running), the group's run level in the config unit (to running) and the
  sample side of partition N. Inside the partition the core side sees it
  through a two-flop synchronizer on ``core_clk`` and uses it as a
  synchronous clear of the FIFO read side and of the lane history of that
  partition. The top clears the group's aligned flag and
  its input queue in the same way. Other groups are unaffected.
* ``cfg_rst_n`` clears the packet decoder and the write side of the
  configuration FIFO. The core side sees it through a two-flop
  synchronizer and clears its read side synchronously. Registers and the
  run levels of the groups keep their values.

While a side is in reset, its ports accept nothing: ``hit_ready`` is low
while the top core side is in reset, and a partition sends no entry while
its core side is in reset or cleared. The clear follows ``smp_rst_n``
through the two-flop synchronizer, so a partition sends nothing from 6
core cycles after ``smp_rst_n`` falls. After a core reset the partition
sends no entry, not even a watermark, until it has accepted a sample.

A core reset also clears the write side of the configuration FIFO. The
config unit's synchronizer on ``cfg_clk`` releases that side at the
second ``cfg_clk`` edge after ``core_rst_n`` or ``cfg_rst_n`` rises, or
at the third when the port rises within the synchronizer's recovery time
of an edge. A write packet whose first byte is taken at the next edge
after that release, or later, is kept.

The same applies to stop and restart commands. A command taken at the
last ``cfg_clk`` edge before ``core_rst_n`` or ``cfg_rst_n`` falls can
also be lost. The run level of group N is released by its own
synchronizer of ``smp_rst_nN`` on ``cfg_clk``, at the second ``cfg_clk``
edge after the port rises, or at the third when the port rises within
the synchronizer's recovery time of an edge. A stop or restart of group N
taken at that edge or later is kept, and one taken earlier has no effect
after the reset.

A group is aligned 32 samples after the first time-counter reset it
applies after its own reset or after a loss of its free-running clock.
Records of an unaligned group are dropped and counted, and an unaligned
group never blocks the merge. Entries formed before that load carry
times of the old count, which can lie anywhere. All of them reach the
merge within the 32 samples and are dropped there. A group aligned by a
load of orbit O then takes part only from its first entry whose
watermark ``w`` lies in the new count,
``0 <= (w - {O, 12'd0}) mod 2^14 < 64``. Entries ahead of it are dropped
and counted. A watermark of the new count means that the lanes have
accepted 80 samples since the load, by which time every record of the
old count has left the partition. The orbit is the one of the latest
load. A group that is stopped by command before its first watermark of
the new count therefore comes back only after the next time-counter
reset, and its records are dropped and counted until then.

Merge and slices
----------------

The four input queues feed a merge that pops at most one entry per cycle.
An input is included while its group is enabled (``GROUP_ENABLE``), not
stopped by command, and aligned. Watermark-only entries update the
input's head time without a pop. The head time of an input is the coarse
time of its head record, or its watermark when it holds no record.

Among the included inputs whose head holds a record, the merge pops the
record with the smallest (coarse, fine, channel). It does not wait for
inputs without a record, so the records of a slice are taken in time
order within each group and in order of arrival across the groups.
Clustering reads them in time order (see "Clustering"). Records of inputs
that are not included are popped and dropped as they arrive. After a
pop, an input's head time is the larger of the popped entry's watermark
and its record's coarse time.

An input that becomes included again (after a restart, a realignment or
a ``GROUP_ENABLE`` write) takes part from its first entry whose record
key, or whose watermark when it carries no record, lies past the last
record of that input written into the open slice. Entries ahead of it
are dropped and counted like those of an excluded input. Until that
entry arrives, the input takes no part in the pop order.

Slice ``s`` holds coarse times 256 s to 256 s + 255. The open slice
closes when every included input has a head time past its end. An input
that still waits for its come-back entry has no such head time, so it
holds the close until that entry has arrived. With no input included,
the open slice stays open for 1,024 ``core_clk`` cycles (7.68 us) and
then closes, and the merge holds. An input included again within that
time continues the open slice under the come-back rule, so a stop of one
group followed by a restart of another, or a ``GROUP_ENABLE`` change made
in two writes, loses none of the new group's records of that slice. A
group aligned by a load counts for these two rules only from its first
entry of the new count (see "Resets"), because after a stop by command
that entry may come only with the next load.

After reset no slice is open. The merge holds and sends nothing until an
input takes part, and then opens the slice that holds that input's first
watermark, or the first watermark of the lowest-numbered input when
several take part from the same cycle. The close with no input included,
the floor on the reloaded slice number and the judgement of an entry
against the slice that closed last apply only after a slice has been
opened by an included input. When the merge holds, the slice number is
loaded from the first watermark of an input that takes part again, but
never at or before the slice that closed last: a watermark in that slice
or earlier opens the slice after it. While no record of an input has
been written into the open slice, the come-back rule judges its entries
against the end of the slice that closed last.

While the merge holds, whenever an aligned group has loaded orbit O and
the slice that closed last lies before slice ``{O - 1, 15}``, the last
slice before orbit O, that slice is raised to ``{O - 1, 15}`` and the
slice that opens next becomes ``{O, 0}``. The merge can therefore hold
for any length of time without its signed compare wrapping. An input
included again whose first watermark lies at or before ``{O - 1, 15}``
opens ``{O, 0}``, and one whose first watermark lies later opens the
slice of that watermark.

A close takes up to 9 cycles, in which the merge writes the records it
still holds for the slice and pops nothing. The records of an input
included again in that time for the closing slice are dropped as late. A record for a slice before
the open one, or a record that finds 256 records of its slice taken, is
dropped and counted. A record for a slice after the
open one waits until the open slice closes. The merge stalls while the
next slice buffer is still being clustered.

Slices 14 and 15 of an orbit hold no coarse time. When slice 13 closes,
the merge opens slice 0 of the next orbit, and the frames of slices 14
and 15 follow that of slice 13 with no hit, no cluster and no drop. A
record with a coarse time in slice 14 or 15 is dropped and counted like
one for a slice before the open one.

Clustering
----------

Clustering reads each closed slice in order of (coarse, fine, channel).
Towers form a
grid of 4 rows (group) by 6 columns (channel in group). A hit joins every
open cluster that holds a hit on the same tower or one of its eight
neighbours within a real distance of 2 samples. A hit that joins no
cluster opens a new one. A hit that joins several merges them into the
one opened first. The seed is the hit of highest energy (on a tie, the
earlier one). A cluster closes when no hit can join it any longer, which
is when the next hit, or the start of the next slice that the merge
opens, lies more than 2 samples (real distance) after its last hit.
Closed clusters are written to the cluster buffer in order of their first
hit. A frame holds at most 256 clusters. The frame of each of slices 0 to
13 takes the clusters left over from earlier frames and the clusters that
close in its slice, in order of their first hit, up to 256 of them. The
clusters beyond the 256th are left over for the frame of the next slice
from 0 to 13 that is sent. Within the rates of the chapter Specification,
"Rates without loss", at most 6 clusters are left over from a frame, so
each is sent in the next frame of a slice from 0 to 13. A cluster carried
out of the slice that closed before a hold closes at the start of the
first slice after the hold, and so counts as closing in that slice.

A cluster holds one of 24 slots from the hit that opens it until it is
written. Within a slice, clusters are written in the order they were
opened, so a closed cluster keeps its slot while an older one is still
open. At the end of a slice every closed cluster is written, up to the
256th of the frame, and a left-over cluster keeps its slot until it is
written in a later slice. A hit that opens a cluster while all 24 slots
are held first closes the oldest open cluster, which then counts as
closing in the current slice. A later hit within 2 samples on a
neighbouring tower does not join it and opens a new cluster.
