Design review
=============

The plan was reviewed against the requirements in independent passes,
each given only the requirements and the plan. Each pass worked concrete
cases through the design step by step, in ordinary operation at full
load, at limits, errors and mode changes, and in the budgets between
levels and corners. A finding was kept only with a case that fails. The
plan was then corrected, and a second reading of the corrected plan found
the cases S1 to S6. Findings raised more than once are listed once.

Each row gives the failing case, its severity, the fix or the reason for
none, and the test or run that covers it. Bench runs belong to the
partition bench ``tb/cfe_group_tb.sv`` or the top bench
``tb/noyon_cfe_tb.sv`` and are named by their plusargs. A test marked
planned is not yet written.

.. list-table::
   :header-rows: 1
   :widths: 5 30 9 32 24

   * - id
     - failing case
     - severity
     - fix or reason for none
     - covered by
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
     - Top bench, run ``test=watermark``, a burst of same-sample hits of
       one group at the last sample of a slice with the other groups idle
       and busy (planned).
   * - R2
     - After power-up, a reset or a restart the running sums read M and L
       words that were never written, or samples from before a stop. The
       exact integer sums keep that error for ever, about 6,700 counts at
       the deconvolution output for random words.
     - Serious
     - A fill count forces raw read data to zero until M samples are
       written and filtered read data to zero until L, and no hit is
       formed before both windows are full.
     - Partition bench, run ``test=history``, from random memory contents
       and with a restart in mid-pulse, against the model started from
       zero history (planned). Gate-level runs of sign-off start from
       random contents as well.
   * - R3
     - Neighbouring hits at coarse 255 (row 1, column 2) and 256 (row 1,
       column 3) fall in different slices and leave as two clusters.
     - Serious
     - Open clusters and the tower state of the last 2 samples of a slice
       are carried into the next slice. A cluster is sent in the frame of
       the slice in which it closes.
     - Top bench, run ``test=clusters``, with the 255 and 256 pair and a
       cluster across the edges of three slices (planned).
   * - R4
     - Channel 6 at (2000, fine 25) and channel 7 at (2000, fine 4) leave
       a lane in one rotation, channel 6 first, and both merges expect
       sorted inputs.
     - Serious
     - The up to three hits that a lane releases in one rotation are
       sorted by fine time before the lane merge.
     - Partition bench, run ``test=order``, same-sample hits with reversed
       fine times in every slot order, checked by the order checker
       (planned).
   * - R5
     - A counter reset every 3,564 samples, which is not a multiple of
       256, leaves slice 13 open for ever, and a group reset one sample
       late is sorted ahead of the others.
     - Serious
     - Coarse time only moves forward. The time-counter reset starts an
       orbit at a multiple of 4,096 (bits 13:12 count orbits), and times
       are compared as signed 14-bit differences.
     - Top bench, run ``test=orbits``, over several orbits and the 14-bit
       wrap, with the groups taking the reset in different phases
       (planned).
   * - R6
     - After a 20 us ADC clock stop, or a reset of one group alone, that
       group lags by hundreds of samples. Waiting for it fills the queues
       of the other groups and drops their hits.
     - Serious
     - An aligned flag per input in the core domain, cleared by the group
       reset and by a stop that was not commanded, and set at the next
       time-counter reset. An unaligned input never blocks the merge, and
       its records are dropped and counted. The time-counter reset is a
       four-cycle level pulse that a stopped clock misses.
     - Top bench, runs ``test=adc_stop`` and ``test=resets``, each in
       mid-traffic, with the other groups bit-identical to an
       uninterrupted run (planned).
   * - R7
     - With ``smp_rst_n`` registered on the gated clock, a group reset
       during a commanded stop never reaches the sample flops. In shift a
       scan flop in the reset path resets its own chains.
     - Serious
     - The group synchronizer output, after its test mux, drives the
       partition reset pin directly, as the core reset does.
     - Top bench, run ``test=resets``, a group reset during a commanded
       stop followed by a restart (planned). Scan shift simulation through
       every chain (planned).
   * - R8
     - A split of 3.0 ns at the top and 4.0 ns in the partition leaves
       0.5 ns of the 7.5 ns cycle, where uncertainty, matching, clock and
       data OCV and recovery need 1.35 to 1.7 ns. Flat slack would be
       -0.85 to -1.2 ns while each level passes alone.
     - Serious
     - 2.3 ns at the top and 3.2 ns in the partition, from
       (7.5 - 0.225 - 0.3 - 0.48 - 0.35) / 1.05 less recovery, with an
       early-clocked last synchronizer stage as the fallback.
     - Flat-timing script, recovery and removal at the slow and fast
       corners in both modes (planned).
   * - R9
     - Top sample registers on the free-running branch at 1.2 ns and
       partition registers at up to 4.6 ns break the 0.5 ns skew, need
       about 560 hold buffers per group at the boundary and break the
       window of the shift-mode port registers.
     - Serious
     - Every top ``smp_clkN`` register is matched to the sample registers
       of its partition within 0.25 ns. The partition has at most 1.2 ns
       and the top carries the rest.
     - Flat-timing script on the sample clocks, skew and hold at the fast
       corner (planned).
   * - R10
     - Budgets that sum to the targets miss them once the 5% late derate
       is applied, 5.36 ns against 5.1 ns for ``core_clk``.
     - Serious
     - Nominal budgets of at most 4.85, 4.35 and 2.55 ns (core, sample,
       cfg), arrival spread within 0.25 ns in a partition, and skew
       defined as the derated arrival difference after common path
       pessimism removal, without uncertainty.
     - Flat-timing script, skew and insertion on the routed design
       (planned).
   * - R11
     - Pedestal writes made while the sample clock is stopped are lost
       when the request toggles an even number of times.
     - Moderate
     - A staging copy with request and acknowledge loads all six values
       at once, and a request made during a stop is loaded before the
       first sample.
     - Partition bench, run ``test=pedestal``, two writes in quick
       succession in traffic. Top bench, run ``test=restart``, writes
       during a stop (planned).
   * - R12
     - Changing M from 16 to 32 in traffic leaves the sum short by 16
       samples for ever.
     - Moderate
     - M and L take effect only at a history clear, which the window
       write requests.
     - Partition bench, run ``test=windows``, a window change in
       mid-traffic (planned).
   * - R13
     - With ``up_ready`` low for 20 us every watermark stops, and a
       watermark time-out would drop all inputs.
     - Moderate
     - A stop that was not commanded is detected from the sample clock,
       not from the watermark. The partition output queue drops and
       counts when full, so the lanes never stall.
     - Top bench, run ``test=uplink_stall``, ``up_ready`` held low for
       longer than the buffering and then released (planned).
   * - R14
     - Three lanes need a 48-bit delay-line word, which no two-port kit
       macro has, and a 6-bit channel field for 36 channels.
     - Moderate
     - None in the design. The memory arrangement holds for 1 or 2 lanes, and 3
       lanes reopen the specification and this review.
     - No test. ``LANES`` is 2 and never overridden.
   * - R15
     - Clustering had no stall rule or margin. The next buffer can be
       needed one slice time less a few cycles after a slice closes.
     - Moderate
     - 2 cycles per hit (512 of 853 cycles), and the merge stalls, never
       drops, while its next buffer is in use.
     - Top bench, run ``test=slices``, full slices of 256 hits back to
       back (planned).
   * - R16
     - A write in the cycle of its own read collides at M = 64, and an
       offset that is a multiple of 3 collides at some window.
     - Moderate
     - The write of each slot follows its read by 1 or 2 cycles. Windows
       are set per partition.
     - Partition bench, run ``test=windows``, windows 1, 2, 3, 63 and 64,
       with an assertion that no address is read and written in one
       cycle (planned).
   * - R17
     - A plain compare puts 2 before 16383 at the wrap.
     - Moderate
     - Signed 14-bit differences, as in R5.
     - Top bench, run ``test=orbits`` (planned).
   * - R18
     - The CFD delay had no storage and no area.
     - Moderate
     - The CFD works on the moving average with a delay of 1 to 8
       samples in flops, about 860 per partition, included in the area.
     - Trial synthesis cell count. Partition bench, run ``test=windows``,
       with CFD delays 1 and 8 (planned).
   * - R19
     - Plain rotations put lane 0 beside the low half of one macro and
       beside the high half of the other.
     - Moderate
     - The east macro is the mirror of the west one, so bit 0 lies at the
       south end of both.
     - Floorplan check script, macro orientation (planned).
   * - R20
     - A partition of 750 by 1,500 um gives 53.8%, not 53%.
     - Moderate
     - About 755 by 1,510 um, replaced by the area of the trial
       synthesis.
     - Trial synthesis, and the floorplan check script on utilization
       (planned).
   * - R21
     - 2 + 3 + 1 + 1 + 1 + 1 restart steps plus a phase give 10 sample
       clocks, and a separate ``smp_run`` register gives 11.
     - Moderate
     - A decode of one cycle and ``smp_run`` raised with the gate enable
       give 9 in the worst phase.
     - Top bench, run ``test=restart``, latency measured for each group
       in several phases of ``cfg_clk`` against ``smp_clkN`` (planned).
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
     - Top bench, runs ``test=orbits`` and ``test=resets``, with one group
       reset and one stopped by the ADC across an orbit boundary
       (planned).
   * - S2
     - A group stopped by command has an idle FIFO write pointer, so an
       ADC clock stop during that time is not seen. The frozen counter
       then lags after the restart while the input still counts as
       aligned.
     - Serious
     - The group clock unit sends a divided toggle of the free-running
       sample clock to the core domain. Its loss clears the aligned flag
       whether or not the group is stopped by command.
     - Top bench, run ``test=adc_stop``, an ADC stop inside a commanded
       stop (planned).
   * - S3
     - With every input stopped or disabled, every slice meets the close
       rule at once, and slices close without limit.
     - Moderate
     - With no input included, the open slice closes once and the merge
       holds. The slice number is loaded from the first watermark of an
       input that is included again.
     - Top bench, run ``test=slices``, all groups stopped and then one
       restarted (planned).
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
     - Partition bench and top bench, run ``test=resets``, each reset
       alone in mid-traffic, a short core reset, and an access in the
       first cycle after each reset ends (planned).
   * - S5
     - Hits at count 3,563 of one orbit and count 0 of the next are one
       sample apart but 533 counts apart, so a cluster across the orbit
       boundary is split.
     - Moderate
     - Clustering uses the real distance in samples, which removes the
       532 unused counts of each orbit.
     - Top bench, run ``test=clusters``, a cluster across an orbit
       boundary (planned).
   * - S6
     - A synchronizer on the gated sample clock runs only after the gate
       opens. Its stages then push the first sample past the restart
       budget, or the first samples use the old pedestals.
     - Moderate
     - The pedestal request and the combined reset of the sample side
       are synchronized on the free-running clock in the group clock
       unit.
     - Top bench, run ``test=restart``, a pedestal write during a stop
       and the latency to the first sample (planned).
