Design review
=============

The plan was reviewed against the requirements in independent passes,
each given only the requirements and the plan. Each pass worked concrete
cases through the design step by step, in ordinary operation at full
load, at limits, errors and mode changes, and in the budgets between
levels and corners. A finding was kept only with a case that fails. The
plan was then corrected, and a second reading of the corrected plan found
the cases S1 to S6. The Murphi model of hit ordering (chapter Ordering
model) found the cases M1 to M6, the top bench found the case B1 once
its random pulses crossed orbit starts, and top-level simulation after
the first release found the cases B2 to B4 and the rate case of R15, and simulation of the clustering and framing
units alone found the cases B5 and B6, and top-level simulation after
release build 6 found the case B7. Findings raised more than
once are listed once.

Each row gives the failing case, its severity, the fix or the reason for
none, the run that covers it and the result of that run. Bench runs
belong to the partition bench ``tb/cfe_group_tb.sv`` or the top bench
``tb/noyon_cfe_tb.sv`` and are named by their plusargs, as listed in
``designs/cfe_group.json`` and ``designs/noyon_cfe.json``. Every one of
the eleven partition runs and twelve top runs passes. A bench run passes
only when every record or frame matches the model of its level and no
port check fails. Sign-off figures of the partition come from the
sign-off run ``cfe_group_signoff_1``. The top has not yet been through
sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 25 8 25 25 12

   * - id
     - failing case
     - severity
     - fix or reason for none
     - test or run
     - status
   * - R1
     - Partition 3 sends five records at coarse time 1535 and then a
       watermark past 1535. A watermark that bypasses the pin registers,
       top queue and prefetch closes slice 5 while four records are still
       queued, and they are dropped as late. Inside a slice the same race
       pops a later record first.
     - Serious
     - The watermark travels in order with the records, on each record
       and as a watermark-only entry, and never passes the oldest queued
       record. The merge and the slice close use the time at the head of
       each input.
     - Top bench ``test=review,seed=5``, six same-sample hits of group 3
       at the last sample of a slice, first with the other groups idle
       and then with two of them busy. The partition bench checks the
       watermark of every entry in every run and fails when it moves
       back.
     - Passes.
   * - R2
     - After power-up, a reset or a restart the running sums read M and L
       words that were never written, or samples from before a stop. The
       exact integer sums keep that error for ever, about 6,700 counts at
       the deconvolution output for random words.
     - Serious
     - A fill count forces raw read data to zero until M samples are
       written and filtered read data to zero until L, and no hit is
       formed before both windows are full.
     - Partition bench ``test=restart,seed=2`` (six restarts at random
       times in traffic), ``test=smp_reset,seed=3`` and
       ``test=core_reset,seed=4``, against the model started from zero
       history. The gate-level simulation of ``cfe_group_signoff_1``
       runs all eleven partition runs on the synthesized and final
       netlists from three random starts of every flop and memory and
       from all ones.
     - Passes.
   * - R3
     - Neighbouring hits at coarse 255 (row 1, column 2) and 256 (row 1,
       column 3) fall in different slices and leave as two clusters.
     - Serious
     - Open clusters and the tower state of the last 2 samples of a slice
       are carried into the next slice. A cluster is sent in the frame of
       the slice in which it closes, or in the next one when that frame
       already holds 256 clusters (B5).
     - Top bench ``test=resets,seed=4``, hits on channels 8 and 9 at
       counts 255 and 256 of one orbit. A cluster across the edges of
       three slices is not covered by a bench run.
     - Passes. Three-slice case not covered.
   * - R4
     - Channel 6 at (2000, fine 25) and channel 7 at (2000, fine 4) leave
       a lane in one rotation, channel 6 first, and both merges expect
       sorted inputs.
     - Serious
     - The up to three hits that a lane releases in one rotation are
       sorted by fine time before the lane merge.
     - Partition bench ``test=order,seed=8``, pulses on all six channels
       whose crossings share one sample, with their fine times in each of
       the six slot orders on both lanes. The bench fails on any record
       out of order.
     - Passes.
   * - R5
     - A counter reset every 3,564 samples, which is not a multiple of
       256, leaves slice 13 open for ever, and a group reset one sample
       late is sorted ahead of the others.
     - Serious
     - Coarse time only moves forward. The time-counter reset starts an
       orbit at a multiple of 4,096 (bits 13:12 count orbits), and times
       are compared as signed 14-bit differences.
     - Partition bench ``test=orbit,seed=10``, loads of orbit 3 every
       3,564 samples through the 14-bit wrap. Top bench
       ``test=startup,seed=6``, first load of orbit 3 and the wrap to
       orbit 0, and ``test=resets,seed=4`` over several orbits. Every top
       run sends the load every 3,564 samples and draws the phase of each
       group's sample clock from its seed.
     - Passes.
   * - R6
     - After a 20 us ADC clock stop, or a reset of one group alone, that
       group lags by hundreds of samples. Waiting for it fills the queues
       of the other groups and drops their hits.
     - Serious
     - An aligned flag per input in the core domain, cleared by the group
       reset and by a loss of the free-running sample clock, and set at
       the next time-counter reset. An unaligned input never blocks the
       merge, and its records are dropped and counted. The time-counter
       reset is a four-cycle level pulse that a stopped clock misses. The
       realigned group takes part as in M4.
     - Top bench ``test=resets,seed=4`` (groups 0, 1 and 2 reset alone
       and group 3 stopped by the ADC for 3 us, each in traffic),
       ``test=unaligned,seed=7`` (every sample clock stopped at once) and
       ``test=rejoin,seed=8`` (every group reset in turn). Every frame of
       the other groups is compared with the model.
     - Passes.
   * - R7
     - With ``smp_rst_n`` registered on the gated clock, a group reset
       during a commanded stop never reaches the sample flops. In shift a
       scan flop in the reset path resets its own chains.
     - Serious
     - The group synchronizer output, after its test mux, drives the
       partition reset pin directly, as the core reset does.
     - Partition bench ``test=smp_reset,seed=3``, a group reset during a
       commanded stop. A group reset during a stop is not covered by a
       top bench run. The scan shift simulation (``make scan-shift-sim``)
       has no passing run on record.
     - Partition passes. Top and scan shift not covered.
   * - R8
     - A split of 3.0 ns at the top and 4.0 ns in the partition leaves
       0.5 ns of the 7.5 ns cycle, where uncertainty, matching, clock and
       data OCV and recovery need 1.35 to 1.7 ns. Flat slack would be
       -0.85 to -1.2 ns while each level passes alone.
     - Serious
     - 2.3 ns at the top and 3.2 ns in the partition, from
       (7.5 - 0.225 - 0.3 - 0.48 - 0.35) / 1.05 less recovery, with an
       early-clocked last synchronizer stage as the fallback.
     - Recovery and removal of the partition pass in
       ``cfe_group_signoff_1`` at both corners in both modes. The
       flat-timing check (``make flat-timing``) needs the routed top and
       has not run.
     - Partition passes. Flat check open.
   * - R9
     - Top sample registers on the free-running branch at 1.2 ns and
       partition registers at up to 4.6 ns break the 0.5 ns skew, need
       about 560 hold buffers per group at the boundary and break the
       window of the shift-mode port registers.
     - Serious
     - Every top ``smp_clkN`` register is matched to the sample registers
       of its partition within 0.25 ns. The partition has at most 1.2 ns
       and the top carries the rest.
     - Flat-timing and clock-skew checks (``make flat-timing``,
       ``make clock-skew``) on the routed top, not yet run. The partition
       has a mean sample clock arrival of 1.23 ns in
       ``cfe_group_signoff_1``, 0.03 ns over its 1.2 ns share.
     - Open.
   * - R10
     - Budgets that sum to the targets miss them once the 5% late derate
       is applied, 5.36 ns against 5.1 ns for ``core_clk``.
     - Serious
     - Nominal budgets of at most 4.85, 4.35 and 2.55 ns (core, sample,
       cfg), arrival spread within 0.25 ns in a partition, and skew
       defined as the derated arrival difference after common path
       pessimism removal, without uncertainty.
     - Clock-skew check (``make clock-skew``) on the routed top, not yet
       run. In ``cfe_group_signoff_1`` the partition has a ``core_clk``
       skew of 0.375 ns and a mean ``core_clk`` arrival of 1.85 ns
       against its 2.4 ns share.
     - Open.
   * - R11
     - Pedestal writes made while the sample clock is stopped are lost
       when the request toggles an even number of times.
     - Moderate
     - A staging copy with request and acknowledge loads all six values
       at once. The first request made during a stop is loaded at the
       first gated edge, and later writes follow within 9 samples of the
       restart (see S6).
     - Partition bench ``test=pedestal,seed=5``, two writes in quick
       succession in traffic, and ``test=restart,seed=2``, two writes
       during each of three stops. Top bench ``test=resets,seed=4``,
       pedestals written again after each group reset.
     - Passes.
   * - R12
     - Changing M from 16 to 32 in traffic leaves the sum short by 16
       samples for ever.
     - Moderate
     - M and L take effect only at a history clear, which the window
       write requests.
     - Partition bench ``test=window,seed=6``, changes of M and L in
       traffic and window writes whose clear lands just after crossings
       on both lanes.
     - Passes.
   * - R13
     - With ``up_ready`` low for 20 us every watermark stops, and a
       watermark time-out would drop all inputs.
     - Moderate
     - A stop that was not commanded is detected from the sample clock,
       not from the watermark. The partition output queue drops and
       counts when full, so the lanes never stall.
     - Top bench ``test=review,seed=5``, ``up_ready`` held low for 25 us
       and then random back-pressure. Partition bench
       ``test=overflow,seed=9``, ``hit_ready`` low for 800 samples, with
       the drops counted.
     - Passes.
   * - R14
     - Three lanes need a 48-bit delay-line word, which no two-port kit
       macro has, and a 6-bit channel field for 36 channels.
     - Moderate
     - None in the design. The memory arrangement holds for 1 or 2
       lanes, and 3 lanes reopen the specification and this review.
     - No test. ``LANES`` is 2 and never overridden.
     - Not applicable.
   * - R15
     - Clustering had no stall rule or margin. The next buffer can be
       needed one slice time less a few cycles after a slice closes. At
       3 cycles per hit and one per merge, 255 records with 153 merges
       take 918 cycles, more than the 853 of a slice.
     - Moderate
     - The next hit is evaluated while the one before is applied, so a
       hit takes 2 cycles and a merge one more, and the clusters left
       at the end of a slice are written one a cycle. A full slice takes
       at most 746 of 853 cycles, and slice 13 at most 756 of 787. The
       merge stalls, never drops, while its next buffer is in use.
     - Top bench ``test=review,seed=5``, which fails unless at least
       three slices of 256 records follow back to back, and
       ``test=spikes,seed=12``, in which slices of 255 records with 153
       merges must each be framed whole, 6.4 us apart.
     - Passes.
   * - R16
     - A write in the cycle of its own read collides at M = 64, and an
       offset that is a multiple of 3 collides at some window.
     - Moderate
     - The write of each slot follows its read by 1 or 2 cycles. Windows
       are set per partition.
     - Partition bench ``test=windows,seed=7``, M and L over 1, 2, 3, 63
       and 64 in ten combinations. The bench has no assertion on the
       addresses, so a collision shows only as a record that differs
       from the model.
     - Passes. Address assertion not written.
   * - R17
     - A plain compare puts 2 before 16383 at the wrap.
     - Moderate
     - Signed 14-bit differences, as in R5.
     - Partition bench ``test=orbit,seed=10`` and top bench
       ``test=startup,seed=6``, as in R5.
     - Passes.
   * - R18
     - The CFD delay had no storage and no area.
     - Moderate
     - The CFD works on the moving average with a delay of 1 to 8
       samples in flops, about 860 per partition, included in the area.
     - Partition bench ``test=config,seed=11``, CFD delays 8 and 1. The
       synthesized partition of ``cfe_group_signoff_1`` has 23,142 cells,
       6,935 of them registers.
     - Passes.
   * - R19
     - Plain rotations put lane 0 beside the low half of one macro and
       beside the high half of the other.
     - Moderate
     - The east macro is the mirror of the west one, so bit 0 lies at the
       south end of both.
     - Floorplan check (``make check-floorplan``, part of ``make ci``),
       macro orientation: west R90, east MXR90, bit 0 south.
     - Passes.
   * - R20
     - A partition of 750 by 1,500 um gives 53.8%, not 53%.
     - Moderate
     - The core follows from the scan netlist of the trial synthesis,
       819.36 by 1,640.52 um.
     - Floorplan check (``make check-floorplan``), 52.9% starting
       utilization against 53% plus or minus 1%.
     - Passes.
   * - R21
     - 2 + 3 + 1 + 1 + 1 + 1 restart steps plus a phase give 10 sample
       clocks, and a separate ``smp_run`` register gives 11.
     - Moderate
     - A decode of one cycle and ``smp_run`` raised with the gate enable
       give 9 in the worst phase.
     - Top bench ``test=restart,seed=2`` and ``test=restart,seed=3``,
       each group restarted under full load with clock phases drawn from
       the seed. The bench fails a restart over 10 sample clocks. The 16
       restarts measured 5.1 to 5.9 sample clocks.
     - Passes.
   * - S1
     - A group reset in orbit 1 restarts its counter at 0. With a
       time-counter reset that rounds up to the next multiple of 4,096,
       its next reset takes it to orbit 1 while the others move to orbit
       2, so its records are 4,096 counts behind. A group that misses a
       time-counter reset during an ADC stop lands in the wrong orbit in
       the same way.
     - Serious
     - The time-counter reset carries the orbit number, which every group
       loads into bits 13:12 of its counter. The sender defines it, so a
       configuration reset inside the block does not lose it.
     - Top bench ``test=resets,seed=4``, groups reset alone and one
       stopped by the ADC, each rejoining at the next orbit, and
       ``test=unaligned,seed=7``.
     - Passes.
   * - S2
     - A group stopped by command has an idle FIFO write pointer, so an
       ADC clock stop during that time is not seen. The frozen counter
       then lags after the restart while the input still counts as
       aligned.
     - Serious
     - The group clock unit sends a divided toggle of the free-running
       sample clock to the core domain. Its loss clears the aligned flag
       whether or not the group is stopped by command.
     - Top bench ``test=restart,seed=2`` and ``test=restart,seed=3``,
       the sample clock of group 2 stopped for 3 us inside a commanded
       stop.
     - Passes.
   * - S3
     - With every input stopped or disabled, every slice meets the close
       rule at once, and slices close without limit.
     - Moderate
     - With no input included, the open slice stays open for 1,024 core
       cycles, then closes once, and the merge holds (B3). The slice
       number is loaded from the first watermark of an input that is
       included again, never at or before the slice that closed last
       (M3).
     - Top bench ``test=restart,seed=2`` and ``test=restart,seed=3``,
       every group stopped and then restarted one by one in the middle
       of a slice, and ``test=unaligned,seed=7`` and
       ``test=rejoin,seed=8``, with no input aligned until the next
       orbit.
     - Passes.
   * - S4
     - A reset of one domain clears FIFO flops asynchronously that
       running logic in the other domain reads, so that side sees a
       corrupt pointer or word.
     - Serious
     - Each side sees the far reset through a synchronizer and clears
       itself synchronously. The pointer synchronizers have one stage
       more than the reset synchronizer, so a cleared pointer is always
       masked. A core reset also clears the sample sides and the
       configuration write side, so a slower clock never misses a short
       core reset.
     - Partition bench ``test=smp_reset,seed=3`` (sample-side resets of
       1 to 4 edges, some while a hit is on its way to the output queue)
       and ``test=core_reset,seed=4`` (core resets of 5 and 6 cycles
       with a write in the first cycle after). Top bench
       ``test=resets,seed=4`` (a configuration reset in the middle of a
       packet with a write right after it, and a core reset in traffic).
       The sign-off crossings check of ``cfe_group_signoff_1`` passes on
       structure. A core reset shorter than a sample period is not
       covered by a bench run.
     - Passes. Short core reset not covered.
   * - S5
     - Hits at count 3,563 of one orbit and count 0 of the next are one
       sample apart but 533 counts apart, so a cluster across the orbit
       boundary is split.
     - Moderate
     - Clustering uses the real distance in samples, which removes the
       532 unused counts of each orbit.
     - Top bench ``test=resets,seed=4``, hits on channels 4 and 10 at
       count 3,563 and at count 0 of the next orbit.
     - Passes.
   * - S6
     - A synchronizer on the gated sample clock runs only after the gate
       opens. Its stages then push the first sample past the restart
       budget, or the first samples use the old pedestals.
     - Moderate
     - The pedestal request and the combined reset of the sample side
       are synchronized on the free-running clock in the group clock
       unit. Only the first pedestal request made during a stop is
       loaded at the first gated edge. Writes made while it is
       outstanding follow with the next request, within 9 samples of the
       restart, so the first samples can still use old pedestals.
     - Partition bench ``test=restart,seed=2``, two pedestal writes in
       each of three stops, with the later write expected within 9
       samples. Top bench ``test=restart,seed=2`` and
       ``test=restart,seed=3`` for the latency, as in R21.
     - Passes. Partly fixed.
   * - M1
     - A group holds a watermark W and no record, and another group's
       record at coarse W waits in the merge. Waiting only on head times
       below W writes that record first, and a record of the first group
       at W on a lower channel then follows it out of order.
     - Serious
     - The merge writes each group's records in time order into a list
       of its own, and clustering reads the four lists in time order,
       so no record waits for another group's watermark (B7).
     - Murphi configuration ``order`` passes (``make model``). The top
       bench sees record order only through the clusters and hit counts
       of each frame, which every run compares with the model.
     - Passes.
   * - M2
     - A group stopped with a record queued comes back, and that record,
       formed before the stop, is written after later records of the
       others.
     - Serious
     - An input that becomes included again takes part from its first
       entry past its own last record written into the open slice, and
       the entries ahead of it are dropped and counted. Clustering reads
       the group lists in time order, so the record keeps its place.
     - Murphi configuration ``stop`` passes (``make model``). With the
       key test of the rule taken back no configuration fails, since a
       group's entries come in key order and records of a closed slice
       are dropped as late. Top bench
       ``test=restart,seed=2`` and ``test=restart,seed=3``, each group
       stopped and restarted under full load.
     - Passes.
   * - M3
     - Both groups are stopped with a record queued, and the open slice
       closes with no input included. The queued record then loads that
       slice again after its frame was closed.
     - Serious
     - The slice number loaded after every input was left out is never
       at or before the slice that closed last. While no record of an
       input has been written into the open slice, the come-back rule
       judges its entries against the end of that slice.
     - Murphi configuration ``stop_all`` with the rule taken back failed
       on this sequence, in its first form with two inputs.
       Top bench ``test=restart,seed=2`` and ``test=restart,seed=3``,
       every group stopped and restarted.
     - Passes.
   * - M4
     - A group is reset or stopped by the ADC, and entries formed before
       its next time-counter load arrive after its aligned flag sets.
       The first of them qualifies as the come-back entry with a time of
       the old count, far outside the compare window.
     - Serious
     - A realigned group takes part only from its first entry whose
       watermark lies in the new count of the latest load, within 64
       counts above ``{O, 12'd0}``. Entries ahead of it are dropped and
       counted. A group stopped by command before that entry comes back
       after the next load.
     - Top bench ``test=resets,seed=4``, ``test=unaligned,seed=7``,
       ``test=rejoin,seed=8`` and ``test=restart,seed=2`` and ``3``,
       against the top model, which holds the same rule. The bench starts
       no pulse on such a group from 35 to 105 samples after the load,
       where the chapter Interface leaves open on which side of the
       qualifying entry a record falls. Murphi configurations ``reset``
       and ``adc`` hold the rule and pass.
     - Passes.
   * - M5
     - A group whose count before the load lay within 64 samples above
       the new count cannot be told apart by its watermark. Its first
       records after the load can be out of order by up to 64 samples or
       carry times of the old count.
     - Serious
     - The core sets the aligned flag 32 samples after the load. Every
       entry of the old count reaches the merge and is dropped within 12
       samples, and the first watermark of the new count comes after 80.
     - Top bench ``test=late_reset,seed=9``, group 1 reset about 110
       samples before a load of orbit 0 with hits around the load. It
       failed on the design without the wait. Murphi configurations
       ``reset`` and ``adc`` pass, and ``old_count`` and
       ``slipped_count`` fail without the wait.
     - Passes.
   * - M6
     - Every group is left out for longer than the signed compare window
       of 8,192 samples. An entry of a group included again then reads as
       at or before the slice that closed last, so its entries are
       dropped for up to 8,192 more samples, or the merge opens a slice
       about 8,192 samples in the past.
     - Serious
     - While the merge holds, the slice that closed last is raised to
       the last slice before the orbit of an aligned group's latest load,
       so it never lags the present by more than an orbit, and the
       first slice of that orbit opens next (B2).
     - Top bench ``test=long_stop,seed=10``, every group stopped for
       9,000 samples. It failed on the design without the rule. Murphi
       configuration ``stop_all`` passes, and ``no_floor`` fails without
       the rule.
     - Passes.
   * - B1
     - Slice 13 of an orbit closes 80 samples into the next orbit. Slices
       14 and 15 hold no time but each wait for a clustering turn, so
       slice 0 of the new orbit opens only after slice 13 has been
       clustered, and its records overflow the partition hit queues.
       Slice 64 of ``test=review,seed=5`` held 93 of its 97 records.
     - Serious
     - The merge opens slice 0 of the next orbit when slice 13 closes,
       and clustering sends the empty frames of slices 14 and 15 after
       that of slice 13 (``runs/noyon_cfe_orbit_starts.rst``).
     - Top bench runs with random pulses across orbit starts,
       ``test=restart``, ``test=resets`` and ``test=review,seed=5``.
     - Passes.
   * - B2
     - Every group is stopped late in orbit O - 1 and restarted 5 to 30
       samples after the load of orbit O. The raise of M6 moved only the
       slice that closed last, and the merge reopened the slice after
       the one that closed before the hold, so the frames of slices 24
       to 31 followed that of slice 23. With the hold across two loads
       that slice read as more than 32 slices old, and every record after
       the restart was dropped as late.
     - Serious
     - Each raise also makes {O, 0} the slice that opens next. An input
       whose first watermark lies at or before {O - 1, 15} opens
       {O, 0}, and a later one opens the slice of its watermark.
     - Top bench ``test=long_stop,seed=11``, every group restarted 10
       samples after a load, after a hold across one load and across
       three. The ordering model takes the next slice from the slice
       that closed last, so it holds this rule by construction.
     - Passes.
   * - B3
     - ``GROUP_ENABLE`` goes from 0x1 to 0x2 in one write, or the only
       running group is stopped and another is restarted in the next
       packet. The incoming input, still waiting for its come-back
       entry, took no part in the close, so the open slice closed at
       once and that input's records for it were dropped as late and
       counted.
     - Serious
     - An included input that waits for its come-back entry holds the
       close, counted from its first entry of the new count after a
       load. With no input included, the open slice stays open for
       1,024 core cycles before the merge holds.
     - Top bench ``test=spikes,seed=12``, both hand-overs with the new
       group's records in the open slice. Murphi configurations
       ``handover`` and ``handover_enable`` pass, and ``no_hold`` and
       ``no_idle`` fail without the rule.
     - Passes.
   * - B4
     - A stop or restart command arrives while the ADC holds the group's
       sample clock low. The command was a pulse of four ``cfg_clk``
       cycles, sampled only through a synchronizer on that clock, so it
       ended unseen and the group stayed stopped, or ran on.
     - Serious
     - The config unit keeps each group's last command as a run level
       until the next command or a group reset, and the group clock unit
       follows that level on its free-running clock, so a command sent
       during a hold is applied when the clock resumes.
     - Top bench ``test=spikes,seed=12``, a restart and a stop each sent
       while the ADC holds the clock for 20 to 220 periods.
     - Passes.
   * - B5
     - A slice of 256 records that each form a cluster of their own, or
       about 250 with clusters carried in, gives a frame of more than 254
       clusters. The cluster buffer signalled full at 254 rows and the
       framer reads a frame only once it is handed over, so clustering
       stopped for good and the merge stalled at its next close until a
       core reset.
     - Serious
     - The full flag is exact, so one frame can use all 256 rows, and a
       frame holds at most 256 clusters. The clusters left over, at most
       6, keep their slots and go first into the frame of the next slice
       from 0 to 13.
     - Top bench ``test=spikes,seed=12``, a slice of 256 isolated
       records and one with clusters carried in.
     - Passes.
   * - B6
     - With a long frame of slice 13, the empty frame of slice 14 took
       the second of the framer's two frame descriptors, so slice 0 of
       the next orbit was clustered only once the frame of slice 13 had
       been sent. With 153 merges in slice 0 the close of slice 1 came
       142 cycles late, and a group at the burst rate lost records in
       its partition hit queue.
     - Serious
     - The framer holds three frame descriptors, so the frames of slices
       13, 14 and 15 can all wait while the frame of slice 13 is sent,
       and slice 0 is clustered from its close.
     - Top bench ``test=spikes,seed=12``, a frame of slice 13 with about
       254 clusters followed by a slice 0 full of merges.
     - Passes.
   * - B7
     - One group forms 17 records in the first 80 samples of each slice
       and 24 more at samples 80 to 118 while the other groups have no
       record. The merge waited on the quiet groups' watermarks, up to
       85 samples behind the newest sample, so the busy group's records
       stayed in its partition hit queue, and the frames held 32 to 36
       of their 41 hits with no drop counted. With two quiet groups and
       two with 3 records each late in the slice, frames held 37 to 42
       of 47, and a slice 13 of 256 records spread unevenly over the
       groups held 245 (top bench run ``spikes`` on commit 2e02a17).
     - Serious
     - The merge writes a record of the open slice as soon as it
       reaches the merge, into a time-ordered list per group, and
       clustering merges the four lists as it reads the slice. Records
       of a slice wait only for the close of the slice before.
     - Top bench ``test=spikes,seed=12``, both forms over slices 4 to
       11 of an orbit and the uneven slice 13.
     - Passes.
