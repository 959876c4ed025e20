Ordering model
==============

The path from the partition output queues through the top input queues and
the four-way merge into the slice buffers is checked with a Murphi model
(``model/hit_order.m``) before its RTL is written. The model follows the
merge and slice rules of the interface chapter (section "Merge and
slices"). Inclusion comes from the command path and from the aligned flag
in the core domain, as specified. ``make model`` generates a verifier with
rumur for each configuration, compiles it with ``cc -O2 -mcx16``, runs it
for at most five minutes on four threads and fails when a property fails,
when a run times out, or when rumur or the compiler is missing.
``make model-open`` runs the configurations that show open hazards of the
design, and fails while they stand. Neither target is part of CI.

Scope
-----

The model has two inputs, the smallest number at which records of
different partitions meet in the merge. Sizes are scaled down as follows.

========================  ==================  ==========================
item                      design              model
========================  ==================  ==========================
coarse time               14 bits             4 bits
signed compare window     8,192               8
orbit                     3,564 of 4,096      3 of 4
slice                     256 times           2 times
records per slice         256                 2
watermark lag             80 samples          1 sample
record time               past its watermark  watermark or one past it
channels per partition    6                   1 (2 in ``order``)
partition output queue    deeper              1 record
link and input queue      prefetch and queue  1 entry + head register
========================  ==================  ==========================

Each partition forms records in (coarse, channel) order and sends records
and watermark-only entries in order. A record carries the time of the
sample accepted last or of the one before, so its time can lie one sample
past the watermark that it carries. Time advances only while every time of
the running time base that is still in flight lies within three samples
of the present, which stands for a merge that drains far faster than the
compare window. Core-domain events (a command seen, the aligned flag set,
the loss of the sample stream) complete within one sample period. Commands
reach the group clock unit and the core domain in either order.

Times carry a tag that is not design state. It marks a time that was
taken from a counter that agreed with the running groups, so the
properties can tell a time of another time base from a late one.

Properties
----------

===================================  ===============================================
property                             check
===================================  ===============================================
order                                every record written has a larger (coarse,
                                     channel) than the one before in the slice
no duplicate                         no record is written twice
time base                            no record of another time base is written
slice close                          when a slice closes, no input that takes part
                                     holds, queues or can still form a record for it
no late drop                         a record of an input that took part since the
                                     last close is never dropped as late
compare window                       every time that an input taking part shows
                                     the merge lies within the compare window
open slice                           the open slice lies within the compare window
deadlock                             some step that changes the state is always
                                     possible
progress                             from every state all queues can drain
                                     (``progress`` only)
===================================  ===============================================

Merge rules
-----------

The design adopts the following rules, each of which the model found
necessary.

#. The merge waits while an included input without a record has a head
   time at or below the candidate's coarse time. A watermark ``W`` still
   allows a record at ``W`` on a lower channel, so waiting only on a head
   time below the candidate writes a record of a higher channel first.
#. After a pop, the head time of an input is the larger of the popped
   entry's watermark and its record's coarse time. Taking the watermark
   alone is safe, but the merge then waits for the next watermark after
   every pop.
#. An input that becomes included again takes part from its first entry
   whose record key, or whose watermark when it carries no record, lies
   past the last record written into the open slice. Entries ahead of it
   are dropped and counted. A record formed before a stop could otherwise
   be written after later records. Until that entry arrives the input has
   no head time and takes no part in the wait and close rules.
#. The slice number loaded after every input was left out is never at or
   before the slice that closed last, and while no record has been
   written into the open slice, rule 3 judges an entry against the end of
   the slice that closed last. A record queued before a stop of every
   group otherwise opens that slice again after its frame was closed. The
   model starts as if the slice before slice 0 had closed.

A further rule was proposed and not adopted. Each entry would carry an
inclusion bit, set when it was formed while its group was aligned and
running, and the merge would take the state of an input from its head
entry rather than from the command path and the aligned flag. It needs a
new partition port and stop and realignment marks inside the entry stream.
Without it, the realignment sequences below remain open.

Configurations and results
--------------------------

All runs used rumur v2025.02.02 and ``cc -O2 -mcx16``. The ``order``,
``progress`` and ``stop`` configurations ran on four threads. The others
ran on one thread, which gives the shortest counterexample and the same
one on every run.

==============  ==========================================  ============  =======  =============================
configuration   events                                      states        time     result
==============  ==========================================  ============  =======  =============================
order           traffic and time-counter resets             10,167,815    86 s     no error
progress        as ``order`` with one channel, progress     379,413       14 s     no error, progress holds
stop            one stop and restart of either group        16,078,051    120 s    no error
wait_on_equal   ``order`` with rule 1 taken back            124,132       2 s      order fails, as expected
come_back       ``stop`` with rule 3 taken back             98,308        2 s      window fails, as expected
reset           one group reset                             6,604         0 s      open hazard 1
adc             one ADC clock stop                          40,821        0 s      open hazard 2
stop_all        two stops, so both groups can be stopped    5,393,260     101 s    open hazard 3
==============  ==========================================  ============  =======  =============================

``make model`` runs the first five and passes. ``make model-open`` runs
the last three and fails until the design closes the hazards below.
With rule 2 taken back, the ``order`` configuration found no error in
6.7 million states before it was cut at 200 s on one thread. With rule 4
taken back, ``stop_all`` fails on the open slice window after 2,956,938
states (52 s). Its sequence is the one that rule 4 closes. Group 0 forms
a record at time 2, both groups are stopped, and the core sees group 0's
restart before group 1's stop. Slice 0 closes with no input taking part,
and the record (time 2, watermark 1) then loads slice 0 again at time 5.
With rule 4 in place, ``stop_all`` still fails on the same property with
hazard 3 below, so it stays with ``make model-open``.

Open hazards
------------

Each sequence below is the counterexample of its configuration, told in
the design's terms. Times are model counts.

**1. Group reset with entries of the old time base in flight.** Both
groups run to time 1. Group 0 is reset, so its counter restarts at 0 and
the top clears its aligned flag and input queue. At time 2 group 0's
partition sends a watermark-only entry of its new counter (watermark 0,
one below 1). The time-counter reset loads time 4 into every counter and group 0
becomes aligned. The core sees the aligned flag set before that entry
reaches the merge. No record has yet been written into the open slice,
so the entry is judged against the end of the slice that closed last
(time 15, the slice before slice 0). It lies past that end, so it
qualifies as the come-back entry and group 0 takes part with a head time
of 0 at time 4, which is outside the compare window. In the design the
counter of a reset group bears no relation to the others, so such a head
time can compare as past the open slice and let the merge write other
groups' records ahead of group 0's, or a record formed before the
time-counter reset can be written with a time of the old count. The lane
latency (up to 80 samples) keeps entries of the old count in flight for
far longer than the aligned flag takes to cross, so the sequence needs
nothing unusual.

**2. ADC clock stop with entries of the slipped count in flight.** The
ADC stops group 0's sample clock at time 0 and the core clears the
aligned flag when the toggle stops. One sample is missed, the clock
restarts and group 0's counter now runs one count behind (1 at time 2).
Its partition sends a watermark-only entry of 0. The time-counter reset
aligns the counter at time 4, the core sees the aligned flag set, and the
old entry becomes the come-back entry because it lies past the end of the
slice that closed last. Group 0 takes part with a head time of 0 at time 4,
outside the window. In the design the count slips by the length of the
stop, so the same entry, or a record formed between the clock restart and
the time-counter reset, carries a time that is wrong by that many
samples.

**3. Every group left out for longer than the compare window.** Both
groups run to time 4. Stops are sent to both groups and the core sees
them before either group clock unit applies its stop. With no input
taking part, slice 0 (times 0 and 1) closes and the merge holds. Time runs
on to 10 while group 0's partition still runs. It forms a record at time 8
and sends it with watermark 9. Its group clock unit then applies the stop,
the restart follows and the core sees it. The record lies past the end of
slice 0, so it is the come-back entry. Its watermark lies 8 counts after
that end, which the signed compare reads as before it, so rule 4 opens
slice 1 (times 2 and 3) at time 10, outside the window. The design
compares times as signed 14-bit differences, so the same holds there. Once every group has been left out for about
8,192 samples, an entry of a group included again reads as at or before
the slice that closed last. The come-back rule then drops its entries for
up to 8,192 more samples, or, when the watermark and the record time of
one entry fall on either side of the boundary, the merge opens a slice
that lies about 8,192 samples in the past.

The following top-level tests would show the hazards. Each runs under
full load and checks that the frames carry slice numbers in order, that
the records in each frame are in (coarse, fine, channel) order, that every
record of the disturbed group after it is aligned again carries the exact
time of its sample, and that the other groups' records are bit-identical
to an uninterrupted run.

* Reset group N in mid-traffic with hits pending, and send a time-counter
  reset less than 80 samples after its reset is released.
* Stop ``smp_clkN`` at the port for 3 to 10 sample periods with hits
  pending, restart it, and send a time-counter reset less than 80 samples
  later.
* Send stop bytes for every enabled group while records are queued in a
  partition, and the restart byte of one of them right after its stop.
* Stop every enabled group for 8,192 to 16,384 samples and restart one of
  them.

Not modelled
------------

The model leaves out ``GROUP_ENABLE`` writes, the fine time (it refines
the coarse time and is compared the same way), the three-entry skid of
``hit_ready``, the partition's output-queue overflow (the lanes form no
record while the queue is full), clustering (a closed buffer is released
at an arbitrary later step), the slice buffer's address pipeline, and more
than two inputs. A group reset clears the partition and the top queue in
one step, so the reset synchronizers are not modelled.

To finish within five minutes, the configurations are cut down further.
The queues hold one entry, the lag of a time in flight is at most three
samples, and only ``order`` has two channels per partition. Each run
allows one event: one stop and its restart, lasting at most three
samples (``stop``), one group reset (``reset``) or one ADC clock stop
(``adc``). Stops, group resets and ADC clock stops are never combined in
one run. ``stop_all`` allows two stops of at most two samples each.
Progress is checked only in ``progress``, because rumur's progress pass
runs on one thread and takes longer than five minutes on the larger
configurations. Deadlock is checked in every configuration. Repeated stops of one group
are therefore not covered. A stop lasts at most its limit once the group
clock unit has applied it, but the core can see a stop well before that,
so in ``stop_all`` every input can be left out for longer than the
compare window. The merge compares and pops in one cycle on its head registers,
so no separate model of its pipeline is needed.
