Ordering model
==============

The path from the partition output queues through the top input queues and
the four-way merge into the slice buffers is checked with a Murphi model
(``model/hit_order.m``) before its RTL is written. ``make model`` generates
the verifier with rumur, runs each configuration below for at most five
minutes and fails when a property fails or the tool is missing. It is not
part of CI.

Scope
-----

The model has two inputs, the smallest number at which records of
different partitions meet in the merge. Sizes are scaled down as follows.

========================  ==================  ==================
item                      design              model
========================  ==================  ==================
coarse time               14 bits             4 bits
signed compare window     8,192               8
orbit                     3,564 of 4,096      3 of 4
slice                     256 times           2 times
records per slice         256                 2 (1 with stops)
watermark lag             80 samples          1 sample
channels per partition    6                   2 (1 with stops)
partition output queue    deeper              1 record
link and input queue      prefetch and queue  2 entries + head
========================  ==================  ==================

Each partition forms records in (coarse, channel) order from the previous
sample and sends records and watermark-only entries in order. Time
advances only while every live time of an included input lies within four
samples of the present, which stands for a merge that drains far faster
than the compare window. Core-domain events (commands seen, alignment
seen, loss of the sample stream) complete within one sample period. An
entry that the top does not expect in a state (a record of an excluded
input, a record past the open slice) is dropped or held exactly as the
interface specifies, and any other case is an error.

Properties
----------

===================================  ===============================================
property                             check
===================================  ===============================================
order                                every record written has a larger (coarse,
                                     channel) than the one before in the slice
no duplicate                         no record is written twice
slice close                          when a slice closes, no included input holds,
                                     queues or can still form a record for it
no late drop                         a record of an input included since the last
                                     close is never dropped as late
compare window                       every time an included input shows the merge
                                     lies within the signed compare window
deadlock                             some step is always possible
progress                             from every state all queues can drain
===================================  ===============================================

Rules decided by the model
--------------------------

The interface rules below were changed or completed because the model
found a failing sequence for the text as first written.

#. The merge waits while an included input without a record has a head
   time at or below the candidate's coarse time. A watermark ``W`` still
   allows a record at ``W``, so waiting only on a head time below the
   candidate writes a record of a higher channel first.
#. The head time after a record is popped is the larger of the entry's
   watermark and the record's coarse time, and the watermark that a
   partition sends never moves back within one time base.
#. Inclusion travels in order with the entries. Each entry carries one
   bit that is set when it was formed while its group was aligned and
   running. The merge takes the state of an input from its head entry,
   not from the command path or from a flag crossing from the group clock
   unit. Entries already queued when a group is reset, stopped or realigned
   otherwise reach the merge under the new state, with times of the old
   time base or from before the stop.
#. An input that is not included comes back at the first entry with the
   bit set whose record, or watermark, is past the last record written in
   the open slice. Entries before it are dropped as for an excluded input.
   A record below one already written could not otherwise be written in
   order.
#. A record formed in one time base and sent after the bit has changed
   carries its own coarse time as its watermark.

Results
-------

Each configuration of the last run is listed below (rumur 2025.02.02,
one or two threads). The last four take back one rule above and must
fail, which shows that the checks see the fault.

=================  =====================================  ============  ==========================
configuration      events                                 states        result
=================  =====================================  ============  ==========================
order              traffic and time-counter resets        4,905,179     no error, 217 s (2 threads,
                                                                        before rule 2's last form)
stop               commanded stop and restart             over 11 M     not finished in 300 s
reset              group reset                            over 8 M      not finished in 300 s
adc                ADC clock stop                         not run
wait_on_equal      rule 1 taken back                      106,159       order fails, 1 s
restart_flag       rule 3 taken back, stops               122,450       window fails, 2 s
align_flag         rule 3 taken back, group reset         1,461         window fails, 0 s
loss_flag          rule 3 taken back, ADC clock stop      22,724        window fails, 1 s
=================  =====================================  ============  ==========================

The stop, reset and ADC configurations found no error in the states they
reached, but they are not yet proved and must be cut down further.

Not modelled
------------

The model leaves out ``GROUP_ENABLE`` writes, the fine time (it refines the
coarse time and is compared the same way), the three-entry skid of
``hit_ready``, the partition's output-queue overflow (the lanes form no
record while the queue is full), clustering (a closed buffer is released
at an arbitrary later step), the slice buffer's address pipeline and more
than two inputs. Stops, group resets and ADC clock stops are checked one
kind at a time with one channel per partition and one record per slice,
because together they run past five minutes. The merge compares and pops
in one cycle on its head registers, so no separate model of its pipeline
is needed.
