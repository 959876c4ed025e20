# Noyon-CFE

Noyon-CFE is the digital half of a calorimeter front-end ASIC in IHP
SG13G2. It takes 24 ADC channels at 40 MS/s in four groups of six,
subtracts pedestals, filters every channel (moving-window deconvolution,
moving average, constant-fraction timing with a 5-bit interpolated
crossing, peak and pile-up), orders the hits of all groups by time,
clusters them on the 4 x 6 tower map and sends one framed slice of
clusters every 6.4 us on a 32-bit uplink. The core runs at 133 MHz. The
design is one hardened partition, `cfe_group`, placed four times under
the top level `noyon_cfe`, with 11 SRAM macros in all.

![noyon_cfe with its four cfe_group partitions along the south edge](runs/noyon_cfe_layout.png)

## Status

**The head of main repairs a loss of records within the rates (B7
below): the merge no longer waits on a quiet group's watermark, and
clustering reads the slice buffer's time-ordered group lists in time
order. That RTL is laid out but not yet signed off. Its layout was
built again from the committed files on a new machine, at 14 threads:
the partition and the top's place, tree, route (run noyon_cfe_route_16)
and ECO (run noyon_cfe_eco_20) gave every figure of the earlier runs
noyon_cfe_route_15 and noyon_cfe_eco_19. The last ECO stage (run
noyon_cfe_eco_fix_2, commit 7346dfe) now steps hold delay cells on paths
under its setup margin down to shorter ones where hold allows, twelve
of them on the `up_ready` paths that missed the earlier sign-off, and
moves the one register of the top clocked later than the partitions,
`slice_drops[2]`, to an earlier leaf net of its clock gate. On the
flow's own extraction that layout reads setup +0.010 ns at the slow
corner and hold +0.057 ns at the fast corner, with 0 router violations,
and the project's clock skew script on that extraction reads 1.035 ns
across the levels (the ECO's routed database: 1.279 ns; release 1.0:
1.247 ns). `make signoff SIGNOFF_ARGS=--record` of commit 7346dfe
was started on this layout. Its partition ends SIGNOFF PASS (run
cfe_group_signoff_13, every figure as cfe_group_signoff_12). The top's
sign-off (run noyon_cfe_signoff_20) fails four checks. Its slack check
meets every timing item (setup +0.086 ns, hold +0.101 ns, `up_data[7]`
now +0.090 ns) and fails only on the pending row of the first layout's
miss, now removed. Its routing check finds a TopMetal2 spacing fault
between `reg_data[11]` and `net34060` that the router's own count had
passed, and its clock check 259.84 ps of clock-pin slew at the typical
corner (against 150 ps) on the leaf net that `slice_drops[2]` was moved
to, 228 um away. LVS, antennas, parasitics, electrical, IR, bench,
coverage and mutants pass; the DRC (4,536 s, all extra rules) finds
the same fault (TM2.b, 2.0 um TopMetal2 spacing) and nothing else. Of the own checks of the same
`make signoff`, the netlist checks pass (four-state, scan shift 39 of 39
and 8 of 8 chains, restart 12 of 12, reset, channel width 49.92 um);
flat timing has 0 misses in both modes at both corners
(functional setup +0.010 ns at slow and hold +0.041 ns at fast; removal
at least +0.072 ns, in scan shift at fast), and clock skew reads
1.035 ns across the levels, 0.563 ns in each partition and 0.233 to
0.403 ns on the sample clocks, each no worse than release 1.0's
figures (1.247, 0.563 and 0.540 ns), though the first two still miss
the targets of 0.8 and 0.5 ns (functional mode in `make clock-skew`,
scan shift in the same run, with the same figures); the IR share
passes (0.195% on VDD and 0.187% on VSS with the partition) and the
hand-off read-back has 0 misses in both modes. `make signoff` ended
with exit status 2: the top's sign-off and `checks-signoff` (clock
skew against its targets) failed, the partition's sign-off, the
hand-offs and `checks-netlists` passed. CI at
commit 63a5b90 passed in 1,035 s.
The last layout signed off is release build 6 (`runs/release_build_6.rst`)
of commit c17a25b, whose RTL predates B7. It ends SIGNOFF PASS at both
levels, but two own checks miss, so it is not signed off in full. The
partition ends SIGNOFF PASS in run cfe_group_signoff_11 (setup
+0.629 ns, hold +0.061 ns) and the top in run noyon_cfe_signoff_18
(setup +0.313 ns, hold +0.009 ns, DRC with all extra rules, LVS,
antennas and every clock pin within its slew limit); flat timing missed
hold by -0.038 ns at one SRAM data pin at the fast corner, and clock
skew read 1.169 ns across the levels against 0.8 ns. The first layout of
the RTL with B7 (runs noyon_cfe_route_15, noyon_cfe_eco_19 and
noyon_cfe_eco_fix_1, commit 94ce43e) failed the top's slack check by
-0.014 ns at `u_uplink.count[1]` (run noyon_cfe_signoff_19,
`runs/noyon_cfe_group_lists.rst`). Release 1.0 (tag `v1.0`, commit
c8b460d, release build 4) was the last design signed off before the
repairs.**

| review row | defect | repair | bench run that fails before and passes after |
|---|---|---|---|
| R15 | clustering took 3 cycles per hit and one per merge, 918 cycles for a slice of 255 records with 153 merges against the 853 of a slice, and the partition hit queues dropped records that no trailer counts | the next hit is evaluated while the one before is applied: 2 cycles per hit and one per merge, at most 755 cycles from the close for a full slice and 765 for slice 13 | `test=spikes,seed=12` |
| B2 | a hold across orbit loads reopened the slice after the one closed before the hold | each raise of the slice floor also makes {O, 0} the slice that opens next | `test=long_stop,seed=11` |
| B3 | a hand-over to a disjoint set of groups closed the open slice at once and dropped the new group's records | an included input waiting for its come-back entry holds the close, and with no input included the open slice stays open for 1,024 cycles | `test=spikes,seed=12` |
| B4 | a stop or restart sent while the ADC holds the sample clock was lost | the config unit holds each group's run level until the next command or a group reset | `test=spikes,seed=12` |
| B5 | a frame of more than 254 clusters stopped clustering until a core reset | exact full flag, at most 256 clusters per frame, the rest first in the next frame | `test=spikes,seed=12` |
| B6 | slice 0 of an orbit was clustered only after the frame of slice 13 had been sent | three frame descriptors in the framer | `test=spikes,seed=12` |
| B7 | while one group was quiet the merge waited on its watermark, up to 85 samples behind, and a busy group's records beyond its 17 held were dropped in the partition uncounted (32 to 36 of 41 hits per frame kept, 245 of 256 in an uneven slice 13, run `spikes` on commit 2e02a17) | each group's records go at once into a time-ordered list in the slice buffer, and clustering reads the four lists in time order | `test=spikes,seed=12` |

The ordering model (`make model`) was run with the repaired merge rules,
and every configuration gives its expected result
(`doc/ordering_model.rst`). With all seven repairs the top bench's 12
runs pass, its coverage is 99.53% of lines and 98.48% of branches and
its mutants 29 of 30 and 20 of 20 in control logic (sign-off runs of the
bench, coverage and mutant checks on the RTL of commit 0fe93a5). CI at
commit 228884c passed in 1,069 s, at commit 5586888 in 1,104 s, and at
commit 4b2e89c, with the placement density of 0.50, in 1,229 s, at
commit 7292cb5 in 1,273 s, at commit 0fc5ae5, with the last ECO
stage, in 1,162 s, and at commit e40cc59, on a new machine, in 908 s.

The partition is signed off with setup +0.629 ns and hold +0.061 ns,
the same figures as its runs since cfe_group_signoff_4. The top reads
setup +0.313 ns and hold +0.009 ns in noyon_cfe_signoff_18 (release 1.0:
+0.192 ns and +0.066 ns in noyon_cfe_signoff_15), with recovery
and removal met in both modes at every corner, no pin over its slew,
capacitance or fanout limit, DRC with all extra rules and LVS clean.

The figures in this README come from the runs that each one names,
recorded in `runs/runs.csv` with their commits, and `runs/signoff.csv`
holds the figures of runs cfe_group_signoff_11 and noyon_cfe_signoff_18.
The own checks of release build 6 ran on the layouts and netlists of
runs noyon_cfe_eco_17 and cfe_group_signoff_11, and those of release
build 4 on runs noyon_cfe_eco_15 and cfe_group_signoff_9.

The RTL was frozen at commit c6fbd3d. The top's RTL changed after it at
commits e91dbe5, bda4f7c and 36a3d03, each for a placement timing report
named in its message, at commit 6ec8fad for a failing bench run at an
orbit start (`runs/noyon_cfe_orbit_starts.rst`), at commit 2c4ee48 for
the failing top bench runs `late_reset` and `long_stop`, and at commit
0c0427f, where an `if`/`else` replaced a conditional assignment of an
enumerated state that Icarus could not elaborate
(`runs/four_state_top_rtl.rst`). After release 1.0 it changed for the
seven defects above, merged at commits bac4b1f, 1cd8816 and 1d814b3 (B2
to B4 and R15), c537f3c (B5 and B6) and the commit that follows release
build 6 (B7). The partition's RTL is unchanged
since the freeze.

The table gives the figures of release 1.0 (release build 4, commit
9842ad6) where a row names only runs of that build, and those of release
build 5 (commit 1d814b3) where it names runs cfe_group_signoff_10 or
noyon_cfe_route_9, and those of release build 6 (commit c17a25b) where it
names runs cfe_group_signoff_11, noyon_cfe_route_10 or later.

| target | requirement | measured | run |
|---|---|---|---|
| core clock at the slow corner with 5% OCV | 7.5 ns, slack >= 0 | partition +0.629 ns; top +0.313 ns (flow's own extraction +0.193 ns); -0.853 ns after routing, before the ECO | cfe_group_signoff_11, noyon_cfe_signoff_18, noyon_cfe_eco_17, noyon_cfe_route_10 |
| placed slack of each level | >= -0.375 ns | partition met; top +0.121 ns in release build 4, -0.267 ns in release build 5 and -0.506 ns in release build 6; +0.314 ns on the RTL with B7 | cfe_group_signoff_4, noyon_cfe_route_8, noyon_cfe_route_9, noyon_cfe_route_10, noyon_cfe_route_15 |
| hold, fast corner | slack >= 0 | partition +0.061 ns; top +0.009 ns | cfe_group_signoff_11, noyon_cfe_signoff_18 |
| scan shift | 20 MHz on every domain | setup at slow: partition +5.851 ns; top +3.770 ns | cfe_group_signoff_4, noyon_cfe_signoff_15 |
| recovery and removal, every reset pin | met at both corners and modes | met at both levels in the sign-off (top removal in shift at the fast corner +0.225 ns); met in the flat view in both modes, removal in shift at least +0.136 ns | noyon_cfe_signoff_15, make flat-timing on the layouts of noyon_cfe_signoff_15 and cfe_group_signoff_9 |
| sample rate | 958.8 MS/s (24 channels at 40 MS/s) | 958.9 MS/s top, 239.73 MS/s per partition | noyon_cfe_signoff_15, cfe_group_signoff_9 |
| restart command to first sample | <= 10 sample clocks | 5.13 to 5.94 in 16 restarts, RTL and routed netlists | make restart-sim on the netlists of noyon_cfe_eco_15 and cfe_group_signoff_9 |
| other groups during a stop and restart | bit-identical hit streams | identical for a stop of each group, RTL and routed netlists (12 of 12 top runs each) | make restart-sim on the netlists of noyon_cfe_eco_15 and cfe_group_signoff_9 |
| restarted group's timestamps | exact from the first sample | exact for each group, RTL and routed netlists | make restart-sim on the netlists of noyon_cfe_eco_15 and cfe_group_signoff_9 |
| each reset alone in traffic | the bench's reset runs pass | 2 of 2 runs at each level on the RTL and on the routed netlists | make reset-sim on the netlists of noyon_cfe_eco_15 and cfe_group_signoff_9 |
| flat timing across both levels (own script) | slack >= 0 at both corners and modes | 1 miss in each mode: hold -0.038 ns at `u_slice_store.slice_buffer[1].memory.macro/A_DIN[39]` (fast); setup +0.193 ns (slow); removal at least +0.203 ns (shift, fast) | make flat-timing on the layouts of noyon_cfe_eco_17 and cfe_group_signoff_11 |
| core_clk skew in a partition | 0.5 ns | 0.413 ns | cfe_group_signoff_4 |
| core_clk skew across the hierarchy | 0.8 ns | 1.169 ns; 0.563 ns within each partition in the flat view | make clock-skew on the layouts of noyon_cfe_eco_17 and cfe_group_signoff_11 |
| core_clk insertion from the port | 5.1 ns | 4.200 ns | make clock-skew on the layouts of noyon_cfe_eco_17 and cfe_group_signoff_11 |
| sample clock insertion | 4.6 ns | 2.318 to 2.397 ns, skew 0.467 to 0.547 ns against 0.5 ns | make clock-skew on the layouts of noyon_cfe_eco_17 and cfe_group_signoff_11 |
| cfg_clk insertion | 2.7 ns | 1.564 ns | make clock-skew on the layouts of noyon_cfe_eco_17 and cfe_group_signoff_11 |
| scan shift simulation through every chain | every chain delivers its pattern | partition 8 of 8 chains; top 39 of 39 chains, in Verilator without delays | make scan-shift-sim on the netlists of noyon_cfe_eco_17 and cfe_group_signoff_11 |
| no unknown control output after reset (Icarus, four-state) | none | RTL and synthesised netlists of both levels: 0 unknown | make four-state-sim in release build 4 (9842ad6) |
| partition starting utilization | 53% | 52.9% | floorplan of cfe_group_signoff_9 |
| channels between partitions | <= 50 um | 49.92 um | make channel-width on the placement of noyon_cfe_route_10 |
| hand-off views read back (own script) | each mode and corner within 0.02 ns of the sign-off | both modes at the slow and fast corners within 0.001 ns of the sign-off, 0 misses | make handoff-check on the hand-off of noyon_cfe_eco_15 and cfe_group_signoff_9 against noyon_cfe_signoff_15 |
| static IR drop | 3% per rail, 2% partition, 1% top | partition 0.08%; top 0.118% on the worst rail; sums with the partition 0.195% (VDD) and 0.187% (VSS) | cfe_group_signoff_9, noyon_cfe_signoff_15, make ir-share on both |
| DRC, LVS, antennas, routing, parasitics | clean | clean at both levels, DRC with all extra rules | cfe_group_signoff_9, noyon_cfe_signoff_15 |
| partition size | about 17,000 placed cells | 23,142 synthesized, 30,824 placed | cfe_group_signoff_9, cfe_group_signoff_4 |
| top size | about 12,000 cells, corrected at RTL freeze to 72,000 | 37,407 synthesized, buffers and ties aside | noyon_cfe_signoff_18 |

The partition is about twice its planned size with `LANES = 2`, the
planned value, and the top's own logic three times its plan, mostly in
clustering (24 open clusters with their tower state) and the input
queues. One lane would halve the channels of each group, so the function
was kept and the sizes are stated here. The top region was therefore
resized (die 3,548 x 2,472 um against the plan's 3,300 x 1,800 um).

### Closed

- The seven functional repairs in the table above, each with a bench run
  that fails on release 1.0 and passes on the head of main (12 of 12 top
  runs), and the ordering model run with the repaired merge rules.
- The ADC and downlink inputs are timed against their clock at the pin.
  In release build 5 the tree stage added the hold delay cells that this
  needs (3,002 hold buffers in all), and the sign-off's slack check and
  the flat view meet hold on those captures at both corners.
- Release 1.0, sign-off of both levels: SIGNOFF PASS in runs
  cfe_group_signoff_9 and noyon_cfe_signoff_15
  (`runs/release_build_4.rst`). The top's ECO stage closes setup, hold,
  shift hold and removal, slew and load on the routed database with one
  router session, routes again any net whose extraction leaves a pin
  unreached from its driver, and fills any notch between two top-metal
  via pads of one net.
- Benches: all runs pass at both levels, with the sample rates above.
  The partition's coverage is 99.7% of lines and 99.5% of branches, and
  its mutants 29 of 30 and 18 of 20. The top's coverage and mutants pass
  their bars in the sign-off runs and in CI.
- Four-state simulation: the RTL and the synthesised netlists of both
  levels run with no unknown control output after reset, the top RTL
  included since the rewrite of commit 0c0427f.
- Flat timing across both levels: setup, hold, recovery and removal
  met at both corners in both modes. The ECO repairs setup with a margin
  of 0.25 ns and hold with 0.08 ns, and keeps 0.20 ns of removal at the
  pins that a reset port drives in shift, which covers the 0.117 ns by
  which the flat view reads the core reset synchronizer worse than the
  top alone (`runs/noyon_cfe_eco_11.rst`).
- The hand-off: `make handoff` collects GDS, LEF, Liberty per corner,
  netlist, SPEF per corner and a standing-alone SDC per mode of both
  levels from the signed-off layouts, and `make handoff-check` reads
  the top back from those views alone within 0.001 ns of run
  noyon_cfe_signoff_15 in both modes.
- Throughput across orbit starts: slices 14 and 15 take no buffer turn,
  so the records of a new orbit wait only for slice 13 to close. The top
  bench's random pulses cross every orbit start, and the rates without
  loss stand in the specification (`runs/noyon_cfe_orbit_starts.rst`).
- The core reset release in one cycle across both levels: recovery is
  met at every core reset pin in the flat view at both corners and in
  both modes. The synchronizer sits at the centre of its loads, with a
  balanced tree built at placement and a trunk to each partition pin
  (`flow/reset_tree.tcl`, `runs/noyon_cfe_closure.rst`).
- Scan: all 39 chains of the top and 8 of the partition shift their
  patterns in `make scan-shift-sim` on the routed netlists.
- Stop and restart: in `make restart-sim` a stop and restart of each
  group under load leaves the other groups' records bit-identical to a
  run without a stop, and the restarted group's records after its first
  sample identical apart from the start flag, on the RTL and on the
  routed netlists of both levels, the partition's inside the top
  (`runs/restart_sim.rst`). The reset runs of both benches pass on the
  same views in `make reset-sim`.
- The ordering protocol: every configuration of the Murphi model gives
  its expected result in `make model`, including the group reset, the
  ADC clock stop and the long stop of every group, and `make model-open`
  lists nothing. The top bench's runs `late_reset` and `long_stop` cover
  the two hazards that were closed last (`doc/ordering_model.rst`).

### Open

Each open item that fails a sign-off check or an own script has a row in
`signoff/pending`.

- Flat timing on release build 6 (`make flat-timing`, own script)
  misses hold by -0.038 ns at
  `u_slice_store.slice_buffer[1].memory.macro/A_DIN[39]` at the fast
  corner in both modes. The launch register `slice_write_data[39]` sits
  on the merge's gated clock, 0.44 ns ahead of the macro's clock pin,
  against the macro's hold time of 0.405 ns, and the ECO's router
  session took the path from +0.080 ns at placement to -0.038 ns. The
  flow's own extraction reads the same figure, while the sign-off's
  slack check and `make handoff-check` read +0.009 ns at the same pin,
  the sign-off's worst hold of the top. No ECO was run for it.
- The top's placed slack in release build 6, -0.506 ns, misses this
  README's placed target of -0.375 ns, on the cluster unit's selection
  of the oldest joined cluster. The ECO closed the routed path.
- Release build 5 (layout of commit 1d814b3) was not signed off. Its
  top's clock check failed on clock-pin slew at the typical corner:
  242.38 ps against 150 ps on 16 of 8,540 pins, where one `sg13g2_buf_8`
  of the leaf net `clknet_3_1_1_u_cluster.added_clk` drove 9 flops
  spread over 670 um. The tree stage now splits such a leaf again and
  places both buffers at their registers' centre (commit ea65ba4).
  `make flat-timing` on that layout missed by -0.011 ns of setup and
  -0.024 ns of hold, the latter at the first register of scan chain 33,
  which the ECO in shift now holds with 0.20 ns of margin (commit
  c17a25b).
- The sign-off of the RTL with B7 is open. Its layout of commit
  7346dfe (runs noyon_cfe_route_16, noyon_cfe_eco_20 and
  noyon_cfe_eco_fix_2) fails the top's routing and DRC checks on one
  TopMetal2 spacing fault and its clock check on clock-pin slew (259.84 ps at the
  typical corner against 150 ps on 5 pins), each with a row in
  `signoff/pending`. The last ECO stage's router session now runs the
  sign-off's routing check and routes the nets of each fault again
  (commit adec7d8), which has not run yet; the slew comes from moving
  `slice_drops[2]` onto a leaf net 228 um away, and no fix of it has
  run. Its first layout
  (runs noyon_cfe_route_15, noyon_cfe_eco_19 and noyon_cfe_eco_fix_1)
  failed the top's slack check by -0.014 ns and -0.004 ns at
  `u_uplink.count[1]` and `up_data[7]`, both from the port `up_ready`,
  whose budget leaves 2.6 ns of the cycle, through route-stage hold
  delay cells; the flat view read -0.076 ns there, and clock skew
  1.273 ns across the levels. The last ECO stage now steps such cells
  down to shorter ones while the hold through them keeps the ECO's
  margin (in the new layout 0.139 ns or more through each of the twelve
  on the `up_ready` paths at every corner, on the flow's extraction),
  and moves a register of the top clocked later than the partitions to
  an earlier leaf net of its clock gate. At the placement density of
  0.42 the placer had spread 1,789 cells of the new top over the south
  strip, and route stages stopped with ODB-0372 when setup repair swapped
  the pins of such a gate on a held net (runs noyon_cfe_route_12 to _14);
  the density is now 0.50 and the route stage swaps no pins while nets
  are held. The ECO gives clock pins far from their driver a leaf buffer
  of their own, skipping antenna diode inputs since commit d10524c, and
  holds SRAM inputs to 0.20 ns of hold at the fast corner; the last ECO
  stage (`flow/eco_fix.tcl`, `flow/eco_fix_route.tcl`) repairs setup,
  hold and load on the extraction of the ECO's router session.
- Limits of the rates without loss that the specification derives for
  the repaired merge and that no bench run covers: groups that together
  form records faster than the merge takes them (3.3 a sample) for
  longer than their queues of 29 entries each absorb, a group restarted
  just before a slice closes, which holds the close for up to about 7
  sample clocks, and a hold that reopens a slice already in the past,
  after which the merge stalls at the next close. In each, records beyond
  a busy group's 17 held are dropped in its partition and counted in no
  trailer. Records at samples 80 to 84 of a slice can also reach the
  merge before the slice before closes, and count towards the 17.
- Beyond the sustained rate the merge keeps the first 256 records of a
  slice to arrive, which the reference model cannot tell, so the top
  bench compares such a frame and the next by slice number and hit count
  alone (6 frames of the run `review`).
- The top's placement and tree stages read the selection of the oldest
  joined cluster in the cluster unit (`u_cluster.joined_found` to
  `u_cluster.target`) as the worst path: -0.267 ns placed and -1.193 ns
  routed in release build 5, through a weak gate on a long wire, which
  the ECO repaired by resizing (`runs/release_build_5.rst`). In release
  build 6 it reads -0.506 ns placed and -0.853 ns routed, and the ECO
  closed it (`runs/release_build_6.rst`). In release build 5 its cells
  were spread over about 550 by 210 um.

- Clock skew (`make clock-skew`, own script). On the layout of release
  build 6 (runs noyon_cfe_eco_17 and cfe_group_signoff_11, both modes)
  it reads 0.563 ns in each partition, 1.169 ns across the levels, and
  0.545 and 0.547 ns on smp_clk0 and smp_clk3, with insertion within
  budget (core_clk 4.200 ns, sample clocks 2.318 to 2.397 ns, cfg_clk
  1.564 ns). On the layout of release
  build 5 (runs noyon_cfe_signoff_16 and cfe_group_signoff_10, func mode)
  it reads 0.563 ns in each partition, 1.223 ns across the levels, and
  0.540 and 0.521 ns on smp_clk0 and smp_clk2, with insertion within
  budget (core_clk 4.417 ns, sample clocks 2.338 to 2.423 ns, cfg_clk
  1.494 ns). On the layouts of runs noyon_cfe_signoff_15 and
  cfe_group_signoff_9, both modes: core_clk
  skew 0.563 ns in each partition in the flat view (target 0.5 ns) and
  1.247 ns across the levels (0.8 ns), and sample clock skew 0.518 and
  0.540 ns on smp_clk0 and smp_clk1 (0.5 ns; smp_clk2 and smp_clk3
  0.483 and 0.495 ns). Insertion is within budget (core_clk 4.407 ns,
  sample clocks 2.337 to 2.599 ns, cfg_clk 0.997 ns). The sign-off's
  own clock checks pass. Across the levels both ends are the top's own
  clock-gated registers, which the tree builder balances only coarsely
  against the rest of the tree, and the 5% derates take about 0.4 ns of
  any pair whose paths part near the root. On the sample clocks the
  group clock gate alone drives each partition's pin, with a slow edge
  that the partition's view does not assume. Three attempts were run at
  the tree stage (`runs/noyon_cfe_clock_skew.rst`): buffers at the
  partition pins (1.097 ns across, sample clocks 0.230 ns but smp_clk2
  0.413 ns), those with the early gated branches delayed to the mean
  (0.987 ns across, every sample clock 0.230 ns, setup -0.191 ns against
  -0.320 ns at the tree), and a trim of the pin buffers (1.035 ns). A
  second round found the rest of the spread inside the leaf groups (the
  pins that one buffer or gate drives) and delayed every group more than
  0.2 ns early: in the partition (routed: spread 0.413 to 0.218 ns,
  setup +0.819 ns; 0.431 ns in each partition in the flat view, but still
  1.247 ns across), at the top after the gated branches (0.846 ns
  across), and at the top with the pin buffers first and its SRAMs
  included, which met every skew target at the tree stage (0.732 ns
  across, 0.438 ns in each partition, 0.259 ns on each sample clock).
  Routed, that top's own spread grew from 0.219 to 0.352 ns, and its ECO
  and checks did not end, so the routed figures are not known. The
  change stands in `runs/noyon_cfe_clock_skew.patch` against commit
  9842ad6 for the next rebuild of both levels, which it changes.
- The ECO's router session routes the nets of `ECO_REROUTE_NETS` again
  alone (commit b09d093). For the one net listed it gave the same wires,
  so it changes nothing, and it stays only because the signed-off layout
  was built with it (`runs/noyon_cfe_eco_13.rst`).
- A stricter antenna reading of the top GDS, with the kit's deck
  changed to give no credit to diodes, finds six gates over the ratio of
  200, five of them at 200.02 to 201.82 and one at 221.87, at a register
  of the framer near the east edge (`runs/noyon_cfe_antenna_strict.rst`,
  on the layout of noyon_cfe_eco_15). The sign-off's antenna check
  passes. Nothing was repaired for it, and it is not part of `make checks`.
- The scan shift simulation runs in Verilator, two-state and without
  delays, on cell models that Yosys writes from the Liberty and own
  models of the clock gates, because Icarus did not finish the top in 50
  minutes. It shows every chain's order and length, but neither unknown
  values nor races behind the clock trees, and capture is not simulated.
- The restart and reset simulation of the netlists runs in Verilator,
  two-state and without delays, like the scan shift. The comparison with
  an uninterrupted run uses two seeds, and the partition's share of the
  restart latency is not measured on its own (`runs/restart_sim.rst`).
- Surviving mutant at the top (29 of 30 caught, 20 of 20 in control
  logic, on the RTL of commit 0fe93a5): the sample FIFO's empty flag stuck at
  1, which no reachable state can tell apart (a probe counted no read of
  an empty FIFO in all eight runs; the tool's proof did not finish). The
  cluster unit's tower-state join (`cfe_cluster.sv:416`), drawn for
  tower 0 in slot 19 only, survived until the run `spikes` swept that
  join through every cluster slot (commit c0a1dc6). A copy of the RTL
  with only that instance removed fails the run, and the unchanged RTL
  passes all 12 top runs. Only tower 0 is swept through every slot. The
  earlier survivor `next_slice[4]` stuck at 1 in the merge is no longer
  drawn. Applied as a patch (`tests/cases/merge_rejoin_next_slice.diff`)
  it now fails the run `long_stop` and no longer the run `rejoin`, which
  restarts its group within the 1,024 cycles of an open slice with no
  input. In the partition three
  survivors are argued equivalent in the design review.
- A core reset also clears the packet decoder, as the RTL does and the
  specification now says, so a command sent during a core reset or at
  the first two `cfg_clk` edges after it is lost. No run sends one there
  (`runs/noyon_cfe_rejoin_reset_access.rst`).
- After a group reset the ADC bus carries a sample at the first edge,
  but the group's records are dropped until it realigns, so the top
  bench does not compare that sample's outcome.
- Partition hit queue drops are not in the top model, so no top run
  goes beyond the burst rate or the merge's intake, and the top bench's
  workload window lies inside one orbit.
- The partition grid joins Metal1 rails straight to TopMetal1, because
  Metal5 runs parallel to the rails on this kit
  (`runs/cfe_group_pdn_metal5.rst`).
## Layout of the repository

| folder | contents |
|---|---|
| `rtl/common`, `rtl/group`, `rtl/top` | SystemVerilog RTL: wrappers, partition, top |
| `model/` | reference models used by the benches, and the Murphi model of hit ordering |
| `tb/` | self-checking benches of both levels |
| `constraints/` | SDC of each level for the `func` and `shift` modes |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, ordering model, integration notes |
| `runs/` | run table, run records and layout pictures |

## Tools

The flow needs OpenROAD, Yosys with `read_slang`, Verilator, Icarus
Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT/ihp-sg13g2`. The
sign-off is the installed `signoff` command, configured in `signoff/`.
Only its SIGNOFF PASS counts as signed off. `make model` needs Debian's
`rumur`.

## Use

The test command, which CI runs through `.ci/run`, is

    make ci

It runs the sign-off's lock, design, bench, coverage and mutant checks
at both levels, the partition through global placement, the early
sign-off of both levels and the floorplan and scan check, in parallel
lanes. From an empty home folder in a fresh clone on 15 cores it took
18 min 46 s at commit f211dc6, 7 minutes at commit 627d78b on a
later machine (`make ci` 417 s of it; 5 lanes passed, 0 failed), and
764 s at commit 7a49ddc, 666 s at commit 685150a, 852 s at commit
b101159 beside a release build, 739 s at commit a3f9eec, 1,403 s
at commit b394681 on a slower machine beside the ECO of a release build,
and 1,165 s at commit 8c8e6cc, 967 s at commit 4b737e1 and 982 s at
commit f350ac7 beside the top's layout and sign-off of release build 5,
and 1,171 s at commit c0a1dc6 beside the top's route of release build 6.

In release build 5 the partition reached its views in 17 minutes and
its sign-off took 22 minutes on 6 threads, and the top took 2 h 58 min
from synthesis to its hand-off views on 8 threads (route stage 5,870 s,
ECO router session 2,996 s). The layout with B7 is slower to build:
on a new machine its partition reached its views in 12 minutes on 14
threads, and its top, now on 14 threads, took 2 h 59 min from synthesis
to the routed ECO database (route stage 6,510 s, ECO router session
2,827 s), where 8 threads had taken 11,640 s and 5,960 s for those two
steps. With the last ECO stage, the views and a sign-off of about two
hours the full build takes about six and a half hours on 15 cores, and on the slower
machine of release build 4 each stage took about 1.9 times as long. In the release
build of commit d907058 (`runs/release_build_2.rst`), started from an
empty build folder at 23:49 UTC, the partition reached its views in 16
minutes on 6 threads and its sign-off took 20 minutes beside the top's
layout. The top took 78 minutes to its route on 8 threads (4,130 s in
the route stage), its ECO 33 minutes and its sign-off 55 minutes, and
the own checks ran until 04:08 UTC, most of that time in the
simulations of the netlists. The top's sign-off needs about 14 GB of
memory, so two at once beside other jobs can exhaust the machine's
47 GB (run noyon_cfe_signoff_6).

| target | what it builds |
|---|---|
| `make place-cfe_group`, `make route-cfe_group` | the partition up to a stage |
| `make views-cfe_group` | the partition's LEF, Liberty per corner, netlist and SPEF |
| `make route-noyon_cfe` | the top on the partition's views |
| `make eco-noyon_cfe` | `final.odb`: the top's ECO on its routed database and the notch fill after it (on for the top), else the route |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, each SDC standing alone |
| `make signoff` | every level from a clean checkout, the sign-off and the own checks |
| `make pictures` | the layout pictures in `runs/` from both levels' GDS |
| `make checks` | the own checks (four-state simulation, scan shift, stop and restart, resets, flat timing, skew, IR share, channels, hand-off read-back) |
| `make restart-sim`, `make reset-sim` | the benches' restart and reset runs on the RTL and the routed netlists of both levels |
| `make handoff-check` | the top timed from its hand-off views alone, against the sign-off's figures |
| `make model`, `make model-open` | the Murphi model of hit ordering and its open hazards (outside CI) |
