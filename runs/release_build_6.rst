Release build 6: the frame repairs, split clock leaves and the scan inputs' hold margin
======================================================================================

The build ran ``make signoff SIGNOFF_ARGS=--record`` at commit c17a25b in
a clean clone with an empty build folder, from 09:13 UTC, on a machine
that runs each stage about 1.9 times as long as that of release build 5
(partition route 1,508 s against 805 s). It is the first layout of the
RTL with all six repairs, B5 and B6 included. Against release build 5
the flow changed in two places: the tree stage splits a wide leaf clock
net again until each half fits the span and places both buffers at the
centre of their registers (commit ea65ba4), and the ECO in shift keeps
0.20 ns of hold at the scan inputs as at the reset ports (commit
c17a25b).

Partition, run cfe_group_signoff_11
-----------------------------------

The partition's inputs equal those of release build 5. Its views,
netlist and DEF are identical to those of cfe_group_signoff_10, and its
sign-off gives the same figures.

=========  ==========  ==========
stage      build 5     build 6
=========  ==========  ==========
place      29 s        45 s
cts        119 s       152 s
route      805 s       1,508 s
sign-off   22 min      2,358 s
=========  ==========  ==========

.. code-block:: text

   figures: ... synth_cells=23142 ... power_mw=64.515 period_ns=7.5 setup_slack_ns=0.62931 hold_slack_ns=0.060838 ...
   SIGNOFF PASS cfe_group: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Top, run noyon_cfe_route_10
---------------------------

The top has 37,414 cells after synthesis (37,437 in build 5, which had
neither B5 nor B6). The placed slack is -0.506 ns, again only in the
cluster unit (``u_cluster.ending`` to ``u_cluster.joined_found``, seven
endpoints), where long wires are driven by single-size gates
(``nand4_1``, ``o21ai_1``, ``a221oi_1``) with slews of 1.46 to 1.87 ns.
The next group is at +0.204 ns.

The tree stage split 85 wide leaf clock nets, then 6 and 2 more, and a
fourth pass found none. It inserted 2,891 hold buffers and ended at:

.. code-block:: text

   slow  setup   -0.500 ns  hold    0.056 ns
   fast  setup    1.283 ns  hold    0.040 ns
   core_clk   slow  registers  8273  insertion 3.954 ns  spread 0.785 ns

Global routing had no overflow (34.30% of the resources used), with
setup -0.917 ns before repair and -0.280 ns after it, and hold
-0.024 ns.

The route stage took 8,255 s. Its first detailed route ended with 0
violations, and three rounds of antenna diodes and incremental routing
followed (166, 18 and 3 nets, then 0). The routed extraction reads:

.. code-block:: text

   slow  setup   -0.853 ns  hold    0.101 ns
   fast  setup    1.508 ns  hold   -0.015 ns
   core_clk   slow  registers  8273  insertion 3.954 ns  spread 0.861 ns

The worst setup path is ``u_cluster.joined_found[4]``, the group read
at placement, and the only other endpoint below zero is the prefetch
gate of input path 3 (-0.117 ns).

ECO, run noyon_cfe_eco_17
-------------------------

=============  ==========  ==========
stage          build 5     build 6
=============  ==========  ==========
eco_extract    40 s        43 s
eco_shift      397 s       503 s
eco            349 s       452 s
eco_route_1    2,996 s     3,376 s
eco_notches    not read    5 s
=============  ==========  ==========

The ECO in shift added 272 cells (31 hold buffers), and the functional
ECO 595 cells (19 hold buffers) and resized 3. No hold delay cell sat on
a path that misses setup. The placed database read setup +0.185 ns and
hold +0.080 ns. The router session ended with 0 violations, the
extraction after it left no net with a pin unreached from its driver,
and the notch stage found nothing to fill. The flow's own extraction of
the routed ECO reads:

.. code-block:: text

   slow  setup    0.193 ns  hold    0.042 ns
   typ   setup    1.020 ns  hold    0.005 ns
   fast  setup    1.465 ns  hold   -0.038 ns

The hold miss is one pin, ``u_slice_store.slice_buffer[1].memory.macro/A_DIN[39]``
at the fast corner, which the router's wires moved from +0.080 ns at
placement. The sign-off times the same layout with its own extraction.

The top's GDS and hand-off views were written by 13:41 UTC. The steps
after ``make handoff`` were then started by hand in the same clone, the
top's sign-off (``make signoff-noyon_cfe SIGNOFF_ARGS="--record -j 10"``)
beside the own checks, because the machine's speed left too little time
for them one after the other.

The picture ``runs/noyon_cfe_layout_build6.png`` was drawn from the
top's GDS of this build with ``flow/gds_image.py``, as ``make pictures``
does.

Top sign-off, runs noyon_cfe_signoff_17 and _18
-----------------------------------------------

Run noyon_cfe_signoff_17 started at 14:09 UTC on 10 cores. In its first
35 minutes 20 checks passed, among them slack (42 of 42), electrical,
LVS, antennas, routing, IR drop and the macros, and the clock check
failed on one item only:

.. code-block:: text

   FAIL  clocks       40 of 41 items passed, 1153 s
           fail pending/slew/*: nothing fails under the pending row noyon_cfe:clocks:slew/*: remove the row

No clock pin of this layout is over its slew limit, so the split of the
wide leaf nets at the tree stage removed the miss of release build 5.
The stale row was taken out of ``signoff/pending``, run 17 was stopped
before its DRC ended, and run noyon_cfe_signoff_18 was started on the
same layout from the head of main, whose RTL, constraints and flow equal
those of c17a25b.

Own checks
----------

The own checks ran beside the sign-off on the layouts of
noyon_cfe_eco_17 and cfe_group_signoff_11:

=================  ==========================================================
check              result
=================  ==========================================================
four-state-sim     pass: RTL and synthesized netlists of both levels, 0 unknown
scan-shift-sim     pass: partition 8 of 8 chains, top 39 of 39 chains
restart-sim        pass: 12 of 12 top runs on the RTL and the routed netlists, latency at most 5.94 sample clocks
reset-sim          pass: 2 of 2 runs at each level on the RTL and the routed netlists
flat-timing        fail: func fast hold core_clk -0.038 ns; func slow and shift slow 0 misses
=================  ==========================================================

.. code-block:: text

   FAIL hold core_clk                        -0.038 ns (core_clk)
   Startpoint: slice_write_data[39]$_DFF_P_
   Endpoint: u_slice_store.slice_buffer[1].memory.macro
      1.326 ^ slice_write_data[39]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
      1.864 ^ hold30035/X (sg13g2_dlygate4sd3_1)
      2.165 ^ u_slice_store.slice_buffer[1].memory.macro/A_DIN[39]
      1.769 ^ u_slice_store.slice_buffer[1].memory.macro/A_CLK
      0.405   library hold time

The launch register sits on the merge's gated clock (``u_merge.popped_clk``),
0.44 ns ahead of the macro's clock pin, and the macro's hold time at the
fast corner is 0.405 ns. The ECO placed one hold delay cell on the path
and read +0.080 ns before its router session, whose wires (a
``sg13g2_buf_16`` driving 0.218 pF) took 0.118 ns of it. The sign-off's
slack check passes on the same layout, and no ECO was run for the miss.
Clock skew misses as in release build 5 (core_clk 1.169 ns across the
levels, 0.563 ns in each partition, smp_clk0 and smp_clk3 0.545 and
0.547 ns, the same in both modes). Channel width (49.92 um), the IR
share (sums 0.195% on VDD and 0.187% on VSS) and the hand-off read-back
(both modes within 0.001 ns of run noyon_cfe_signoff_18, 0 misses)
pass. The read-back and the sign-off read hold +0.009 ns at the pin
where flat timing reads -0.038 ns.

Run noyon_cfe_signoff_18 started at 14:48 UTC on 13 cores and took
5,449 s in DRC, its longest check:

.. code-block:: text

   PASS  clocks       ...
   PASS  drc          3 of 3 items passed, 5449 s
   figures: ... synth_cells=37407 ... power_mw=292.34 period_ns=7.5 setup_slack_ns=0.31288 hold_slack_ns=0.009248 ...
   SIGNOFF PASS noyon_cfe: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

=================  ==================  ==================
figure             release 1.0         release build 6
=================  ==================  ==================
top setup          +0.192 ns           +0.313 ns
top hold           +0.066 ns           +0.009 ns
top power          291.77 mW           292.34 mW
synthesized cells  36,856              37,407
=================  ==================  ==================
