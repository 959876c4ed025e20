Ordering model
==============

The path from the partition output queues through the top input queues and
the four-way merge into the slice buffers is checked with a Murphi model
(``model/hit_order.m``) before its RTL is written. The model follows the
merge and slice rules of the interface chapter (section "Merge and
slices"). The merge writes a record of the open slice as soon as it is the
earliest head record, into a list of its own group, and clustering reads
the lists of a closed slice in time order. Inclusion comes from the
command path and from the aligned flag in the core domain, as specified.
``make model`` generates a verifier with rumur for each configuration,
with state packing off, compiles it with ``cc -O2 -mcx16``, runs it for
at most five minutes on four threads (``MODEL_THREADS``) and fails when a
property fails, when a run times out, or when rumur or the compiler is
missing. ``make model-open`` runs the configurations that show open
hazards of the design, and fails while any stands. None is listed at
present. Neither target is part of CI.

Scope
-----

The model has two inputs, the smallest number at which records of
different partitions meet in the merge, and one input in ``stop_all``,
where stopping it leaves every input out. In ``handover`` and
``handover_enable`` group 1 starts left out while group 0 runs alone.
Sizes are scaled down as follows.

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
new-count window          64 counts           1 count
aligned flag after load   32 samples          1 sample
close with no input       1,024 core cycles   open slice 1 sample past
========================  ==================  ==========================

Each partition forms records in (coarse, channel) order and sends records
and watermark-only entries in order. A record carries the time of the
sample accepted last or of the one before, so its time can lie one sample
past the watermark that it carries. Time advances only while every time of
the running time base that is still in flight lies within three samples
of the present, which stands for a merge that drains far faster than the
compare window. Time also does not end the wait of rule 6 below while an
entry of the old count is still between the partition and the merge,
which stands for the drain time that the rule is built on. Core-domain
events (a command seen, the aligned flag set, the loss of the sample
stream) complete within one sample period, and an input that takes no
part drops its head record before the next sample, as the merge drops it
in the next cycle. The core sees a stop or restart only after the group
clock unit has applied it, because it takes the commanded stop from the
unit's run state. Commands of different groups reach their units in any
order. A restarted partition sends no entry before the core has seen the
restart, because its first entry needs a sample to pass the FIFO and the
lanes. While an included input waits for its come-back entry, which needs
its next watermark, time may run two samples further ahead of the merge,
and that input receives every entry its partition has sent within the
sample.

With no input included, the open slice closes only once its end lies at
least one sample in the past, and at the latest when it lies four
samples in the past, which stands for the count of 1,024 cycles.

Times carry a tag that is not design state. It marks a time that was
taken from a counter that agreed with the running groups, so the
properties can tell a time of another time base from a late one.

Properties
----------

The read of a closed slice is modelled as a sort of the records written
into it. Every record written is therefore read exactly once, and in time
order as long as each group's list is in order, which the order property
checks.

===================================  ===============================================
property                             check
===================================  ===============================================
order                                the records of each input written into a slice
                                     have increasing (coarse, channel)
no duplicate                         no record is written twice
time base                            no record of another time base is written
open-slice pop                       while an input that takes part holds a record
                                     for the open slice or an earlier one at its
                                     head, the merge pops
slice close                          when a slice closes, no input that takes part
                                     holds, queues or can still form a record for it
no late drop                         a record of an input that took part since the
                                     last close is never dropped as late
hand-over                            when a slice closes, no included input that
                                     waits for its come-back entry can still form
                                     a record for it
restart in a hold                    a group whose restart the core sees while the
                                     merge holds can form no record for the slice
                                     that closed last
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

The design adopts the following rules. The configurations below take
back one rule each, and the results say which rules the model shows to
be necessary.

#. Among the included inputs whose head holds a record, the merge pops
   the record with the smallest key and waits for no input without a
   record. A record of the open slice is thus written as soon as it is the
   earliest head record, and the records of a slice are written in time
   order within each group and in order of arrival across the groups.
   Each group's records form a list in the slice buffer, and clustering
   merges the four lists as it reads the slice. A single list in time
   order would need the merge to wait on every included input without a
   record until its head time passes the candidate, because a watermark
   ``W`` still allows a record at ``W`` on a lower channel. A quiet
   input's watermark runs 80 samples behind the newest sample, so the
   records of a busy group would wait in its partition queue until they
   overflow it. With the lists a record waits only for the close of the
   slice before its own.
#. After a pop, the head time of an input is the larger of the popped
   entry's watermark and its record's coarse time. Taking the watermark
   alone is safe, but a record past its watermark then holds the close
   until the input's next entry.
#. An input that becomes included again takes part from its first entry
   whose record key, or whose watermark when it carries no record, lies
   past the last record of that input written into the open slice.
   Entries ahead of it are dropped and counted. The key is the input's
   own, because the other groups' lists are read back in time order
   wherever their records stand, and a key of another group would drop
   records that the open slice can still take. Until that entry arrives
   the input takes no part in the pop order, but the open slice does not
   close until the input has loaded that entry and has a head time past
   the slice's end. An input aligned by a load counts for the close only
   from its first entry of the new count (rule 5). Left out of the close,
   an input included in the cycle in which the only other one leaves lets
   the open slice close at once, and its records for that slice are
   dropped as late.
#. The slice number loaded after every input was left out is never at or
   before the slice that closed last, and while no record of an input
   has been written into the open slice, rule 3 judges its entries
   against the end of the slice that closed last. The model starts as if
   the slice before slice 0 had closed.
#. An input that a load aligns takes part only from an entry whose
   watermark lies within the first 64 counts of the loaded orbit. Entries
   of the old count arrive after the load with times that bear no
   relation to the others, and the lanes release records of samples
   taken before the load for up to 80 samples after it.
#. The core sets the aligned flag of a group 32 samples after the load
   that aligns it. Every entry formed on the old count has reached the
   merge by then and is dropped. Rule 5 alone is not enough, because an
   old count that ran 80 to 143 counts above the new one gives
   watermarks within the first 64 counts, and such an entry would be
   taken for the new count.
#. While the merge holds, the slice that closed last is raised to the
   last slice before the orbit of an aligned group's latest load, and
   the first slice of that orbit opens next. Without the raise a hold
   longer than the signed compare window leaves a closed slice that reads
   as later than every new entry. The model takes the slice that opens
   next from the slice that closed last. The design keeps the two in
   separate registers and loads both at each raise.
#. With no input included, the open slice stays open for 1,024 core
   cycles, more than one slice plus the restart and synchronizer latency,
   and then closes, and the merge holds. An input included again within
   that time continues the open slice under rule 3. Closing at once drops
   the records that a group restarted in the next packet forms for the
   open slice.

A further rule was proposed and not adopted. Each entry would carry an
inclusion bit, set when it was formed while its group was aligned and
running, and the merge would take the state of an input from its head
entry rather than from the command path and the aligned flag. It needs a
new partition port and stop and realignment marks inside the entry stream.
Rules 5 and 6 close the realignment sequences below without it, at the
cost of a drain bound in the top, which the specification derives in
section "Merge".

Configurations and results
--------------------------

The runs below used rumur v2025.02.02 and ``cc -O2 -mcx16`` on a shared
machine, through ``make model MODEL_THREADS=4`` on commit 0fe93a5 with
the changes to ``model/hit_order.m`` and ``model/model.mk`` in the
working tree, not yet committed. The run took 13 min 43 s. The
configurations that must pass ran on four threads. Those that must fail ran on one
thread, which gives the shortest counterexample and the same one on every
run.

===============  ==============================================  ============  =======  ================================
configuration    events                                          states        time     result
===============  ==============================================  ============  =======  ================================
order            traffic and time-counter resets                 17,391,239    198 s    no error
progress         as ``order`` with one channel, progress         474,232       20 s     no error, progress holds
stop             one stop and restart of either group            9,163,400     83 s     no error
reset            one group reset                                 3,465,182     34 s     no error
adc              one ADC clock stop of either group              5,876,223     57 s     no error
stop_all         one input, one stop of any length               59,163        0 s      no error
handover         group 1 stopped at the start, one stop,         9,694,601     91 s     no error
                 restarts of either group
handover_enable  group 1 disabled at the start, one              2,642,766     27 s     no error
                 ``GROUP_ENABLE`` write of any mask
write_order      ``order`` with the group lists taken back       26,716        1 s      read order fails, as expected
old_count        ``reset`` with rule 6 taken back                1,323,238     47 s     window fails, as expected
slipped_count    ``adc`` with rule 6 taken back                  2,148,082     68 s     window fails, as expected
no_floor         ``stop_all`` with rule 7 taken back             10,188        0 s      restart in a hold fails,
                                                                                        as expected
no_hold          ``handover`` with rule 3 left out of the close  10,185        0 s      hand-over fails, as expected
no_idle          ``handover`` with rule 8 taken back             2,635         0 s      restart in a hold fails,
                                                                                        as expected
===============  ==============================================  ============  =======  ================================

``make model`` runs all of them and passes. ``make model-open`` has no
configuration left.

In ``write_order`` both groups form a record at time 0 on their channel 0.
The record of group 1 reaches the merge first and is written, and that of
group 0, which comes first in time order, is written after it. Read in the
order written, the slice is out of order. The open-slice pop property
fails after 59 states on one thread when the merge waits on an included
input without a record whose head time is at or below the candidate's
coarse time. Group 0's record at time 0 then waits at its head while group
1 has sent no entry.

No configuration shows rules 2, 4 and 5 or the key test of rule 3. With
rule 2 taken back, ``order`` found no error in 21,638,802 states (236 s).
With the key test of rule 3 taken back, so that an input included again
takes part from its first entry of the new count, ``stop`` (9,246,163
states), ``handover`` (9,802,077), ``handover_enable`` (2,711,820),
``reset`` (3,464,910), ``adc`` (5,875,951) and ``stop_all`` (60,467) found
no error. Each partition sends its entries in key order, so the test never
drops an entry that the slice test would write. With rule 4 taken back,
``stop_all`` found no error in 61,926 states, and a form of ``stop`` with
two stops of at most two samples found none in 68,856,105 states (615 s)
with deadlock detection off, which the deadlock described under "Not
modelled" requires. With rule 5 taken back, ``reset`` found no error in
3,598,750 states, because the model's lanes form no record of the old
count after the load, and rule 6 drops every entry of the old count that
reaches the merge before the aligned flag is set. These runs used four
threads, except that of ``stop_all`` with rule 4 taken back, which used
one.

Hazards found and closed
------------------------

The four sequences below were open hazards of the design, each shown by
a counterexample of the model. Rules 3 and 6 to 8 close them, and each
sequence has a run of the top testbench. Times in the sequences are model
counts.

**1. Group reset with entries of the old count in flight.** With rule 5
and without rule 6 (``old_count``), group 1 is reset at time 4 and its
lanes form a record at its own count 0, which waits in the partition
queue across the load at time 8. The record leaves at time 9 with the
watermark 8 of the new count, so rule 5 takes it for the new count and
group 1 takes part with a head time of 0, outside the compare window. The
model stamps the watermark when an entry leaves the partition and the
design when a record enters its queue, so in the design the entry that
passes rule 5 is one whose own watermark of the old count falls within
the first 64 counts. That happens when the old count ran 80 to 143 counts
above the new one, for a group reset 80 to 143 samples before a load of
orbit 0, or after an ADC clock stop that shifts the count by a matching
amount. Its records of the old count are then written with wrong times,
and its records formed in the 80 samples after the load are written
although the group has not qualified. The run ``late_reset`` of the top
testbench resets group 1 112 cycles of ``cfg_clk`` before a load of orbit
0, with six hits placed around the load. It failed on the design before
rule 6. The records of channels 9 to 11 at times 8, 16 and 28 of the new
count, and that of channel 8 at count 104 of the old count, were written
into slice 64 instead of being dropped, so its frame held 55 clusters and
79 hits against the model's 51 and 75. With rule 6 the run passes.

**2. ADC clock stop with entries of the slipped count in flight.** The
ADC stops group 0's sample clock for one sample, so its counter runs one
count behind. The time-counter reset aligns it again, and an entry of
the slipped count becomes the come-back entry. Without rule 6
(``slipped_count``) group 0's lanes form a record at time 0 of the
slipped count, which waits in the partition queue across the loads at
times 4 and 8 and leaves at time 9 with the watermark 8 of the new count.
Rule 5 takes it for the new count, and group 0 takes part with a head
time of 0, outside the window. In the design the count slips by the length
of the stop, so an entry of the old count can carry a time that is wrong
by any amount. Rule 6 covers it in the same way as a group reset, and the
ADC clock stops of the runs ``resets``, ``restart`` and ``unaligned``
pass with it.

**3. Every group left out for longer than the compare window.** With no
input taking part, the open slice closes and the merge holds. The slice
that closed last then keeps its number while the time runs on. Once the
hold has lasted about 8,192 samples, the signed compare reads an entry of
a group included again as at or before that slice. The come-back rule
then drops its entries for up to 8,192 more samples, or the merge opens
a slice that lies about 8,192 samples in the past. In ``no_floor`` the
only input is stopped at time 4, slice 0 closes at time 5 and the merge
holds. The group is restarted at time 10, more than the model's compare
window of 8 counts after the end of slice 0, so its records read as at
or before that slice. Rule 7 raises the slice that closed last to slice 3
at the load of time 8, and ``stop_all`` then passes. The run
``long_stop`` of the top testbench stops every group for 9,000 samples,
which moves the coarse time by more than 10,000 counts, and restarts
them in the middle of a slice. On the design before rule 7 the frames
did not resume at the restart's slice, and no frame came after the
restart at all. With rule 7 the frames resume at that slice and match
the model.

**4. Hand-over to a disjoint set of groups.** In ``handover`` group 0
runs alone and group 1 is stopped by command. In ``no_hold``, where an
input that waits for its come-back entry takes no part in the close,
group 0 is stopped and group 1 restarted at time 0, and the core sees
both. Group 1 is included but has not yet loaded its come-back entry, so
no input takes part, and at time 2 slice 0 closes while group 1's lanes
can still form a record at time 1. In ``no_idle``, where the open slice
closes at once when no input is included, the core sees group 0's stop
first, slice 0 closes at time 0, and the core then sees group 1's
restart, whose lanes can form a record at time 1 in the closed slice.
In the design the new group's records for the open slice were dropped
as late and counted. Rules 3 and 8 close both sequences, and ``handover``
and ``handover_enable`` pass. The run ``spikes`` of the top testbench
hands over from group 0 to group 1 by one ``GROUP_ENABLE`` write and from
group 0 to group 3 by a stop and a restart in the next packet, and
requires every record of the new group in the open slice to be written.

The design also kept the slice that opens after a hold in a register of
its own, which the raise of rule 7 did not move. After a hold across a
load it reopened the slice after the one that closed before the hold,
and after a hold across two loads that slice read as more than 32 slices
old, so every record was dropped as late. The model takes the slice that
opens next from the slice that closed last and so cannot show this. The
run ``long_stop`` restarts every group 10 samples after a load, once
after a hold across one load and once across three, and requires the
frame of ``{O, 0}`` after that of the slice open at the stop.

Not modelled
------------

The model leaves out the fine time (it refines
the coarse time and is compared the same way), the three-entry skid of
``hit_ready``, the partition's output-queue overflow (the lanes form no
record while the queue is full), clustering (a closed buffer is released
at an arbitrary later step), the slice buffer's address pipeline, and more
than two inputs. A group reset clears the partition and the top queue in
one step, so the reset synchronizers are not modelled. ``GROUP_ENABLE``
writes appear only in ``handover_enable``, one per run, so a change made
in two writes is covered only through ``handover``, where a stop of one
group and a restart of the other take the same path.

The slice buffer is modelled by the last key written of each group. The
four-way merge that clustering performs as it reads the group lists, and
the links that chain each list, are not modelled. The close is one step,
whereas the design first writes the pending records, up to two per group,
one a cycle with no pop, and keeps the hold decided at the start of the
close. An input that becomes included in those cycles is not held for,
and the model does not check that case. The model drops a record that
finds its slice full in arrival order, as the design does beyond 256
records, but no property checks which records are dropped. A full slice
can therefore lose an earlier record of one group and keep a later record
of another.

The count of 1,024 cycles is thus modelled by what it ensures. In the
design it exceeds a slice plus the restart latency, so a group
restarted after the close forms no record for the closed slice, and the
model checks that case. It does not exceed a slice plus the 80 samples by
which a running group's lanes reach back. After a ``GROUP_ENABLE`` write
that comes later than the count, records of that group formed after the
write can still fall into the closed slice, and they are dropped and
counted. The model does not check that case.

To finish within five minutes, the configurations are cut down further.
The queues hold one entry, the lag of a time in flight is at most three
samples (five while an input waits for its come-back entry), and only
``order`` has two channels per partition. Each run allows one event: one
stop and its restart, lasting at most three samples (``stop``), one group
reset (``reset``), one ADC clock stop (``adc``) or one ``GROUP_ENABLE``
write (``handover_enable``). ``handover`` starts with group 1 stopped and
allows one further stop. Stops, group resets and ADC clock stops are
never combined in one run. An ADC clock stop misses one sample.
``stop_all`` has one input, whose stop can last any time and is applied
by the group clock unit within a sample. Two inputs stopped together are
therefore not covered after rules 5 to 7. Progress is checked only in ``progress``,
because rumur's progress pass runs on one thread and takes longer than
five minutes on the larger configurations. Deadlock is checked in every
configuration.

Repeated stops of one group are not covered. With two stops of at most
two samples, ``stop`` ends on a deadlock of the model's pacing after
18,351,290 states (153 s). Group 1 is stopped and restarted twice before
slice 1 closes, and then waits for its come-back entry, which needs its
next watermark, while the open slice already lies five samples behind the
time and so holds it. In the design time does not wait, and the entry
comes within a sample.

The lanes of the model form no record of the old count after a load,
and the wait of rule 6 is one sample, with the drain bound above taken
as given. The model therefore checks what rule 6 does with entries of
the old count, not the bound itself, which rests on the queue depths.
The merge compares and pops in one cycle on its head registers, so no
separate model of its pipeline is needed.
