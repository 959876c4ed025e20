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

**Both levels end SIGNOFF PASS; the project's own checks still miss
in three places (below), and v1.0 is not tagged.** The partition
`cfe_group` is signed off: its runs `cfe_group_signoff_4` and
`cfe_group_signoff_5` (the latter on the layout rebuilt from an empty
build folder) end SIGNOFF PASS with setup +0.629 ns and hold +0.061 ns.

The top `noyon_cfe` (route of run noyon_cfe_route_4, flow and RTL of
commit cd660ba apart from the ECO stage) is closed by the ECO stage on
its routed database (`flow/eco*.tcl`). On the layout of the ECO of
commit dc57682 (run noyon_cfe_eco_8) its full sign-off run
noyon_cfe_signoff_8 (`signoff run signoff/noyon_cfe.toml --record`, at
the pending list of commit ddd6d8c, about 6,700 s) ends **SIGNOFF PASS noyon_cfe:
30 passed; not applicable: frozen, rebuilt, faults, record**: setup
+0.070 ns and hold +0.034 ns, recovery and removal in both modes at
every corner, slew, capacitance and fanout, clocks, DRC with all extra
rules, LVS, antennas, routing, equivalence, IR drop, power, crossings,
benches, gate-level simulation, coverage and mutants. A first full run
on the same layout (noyon_cfe_signoff_7) was stopped by hand after
1,660 s, because its electrical check failed only on the pending row
for the misses that this ECO had closed (`runs/noyon_cfe_eco_8.rst`).

The layout of the ECO before it (commit c406b68, run noyon_cfe_eco_7)
passed the sign-off's slack check with setup +0.129 ns and hold
+0.038 ns, and in its full run noyon_cfe_signoff_6 also placement,
routing, antennas, LVS, equivalence, IR drop, power, crossings,
constraints, the benches, gate-level simulation, coverage and mutants.
It missed 6 electrical items (a weak gate on a queue row net, two
prefetch row outputs at 311 fF against 300 fF, a slice buffer data
input 0.005 ns over its fast-corner slew limit) and the clock-pin slew
of the three registers that the ECO clocks early (202.61 ps against
150 ps); the ECO of dc57682 repairs each at its cause
(`runs/noyon_cfe_eco_7.rst`).

The project's own checks do not all pass on the final layout: flat
timing across both levels reads setup -0.067 ns and hold -0.018 ns
(see Open), clock skew misses its targets across the levels and on
three sample clocks, and the four-state simulation of the top RTL
stops in Icarus's elaboration. These are the rows in `signoff/pending`.

The figures in this README come from the runs that each one names,
recorded in `runs/runs.csv` with their commits; the flow is that of the
commit that carries this README, and `runs/signoff.csv` holds the
figures of runs cfe_group_signoff_4 (equal in cfe_group_signoff_5) and noyon_cfe_signoff_8.

The RTL was frozen at commit c6fbd3d. The top's RTL changed after it at
commits e91dbe5, bda4f7c and 36a3d03, each for a placement timing report
named in its message, at commit 6ec8fad for a failing bench run at an
orbit start (`runs/noyon_cfe_orbit_starts.rst`) and at commit 2c4ee48 for
the failing top bench runs `late_reset` and `long_stop`. The partition's
RTL is unchanged since the freeze.

Each figure below names the run that made it, recorded in `runs/` with
its commit in `runs/runs.csv`.

| target | requirement | measured | run |
|---|---|---|---|
| core clock at the slow corner with 5% OCV | 7.5 ns, slack >= 0 | partition +0.629 ns; top +0.070 ns after the ECO of dc57682 (the flow's and the flat view's extraction, which read the kit's `libs.ref` Liberty, give -0.067 ns), +0.129 ns after the ECO of c406b68, -0.638 ns (43 of 17,795 endpoints) before any ECO | cfe_group_signoff_4, noyon_cfe_signoff_8, noyon_cfe_eco7_timing, noyon_cfe_signoff_4 |
| placed slack of each level | >= -0.375 ns | partition met; top +0.102 ns with the fitted wire values | cfe_group_signoff_4, noyon_cfe_route_3 |
| hold, fast corner | slack >= 0 | partition +0.061 ns; top +0.034 ns after the ECO of dc57682, +0.038 ns after that of c406b68, -0.005 ns (1 endpoint) before any ECO | cfe_group_signoff_4, noyon_cfe_signoff_8, noyon_cfe_eco7_timing, noyon_cfe_signoff_4 |
| scan shift | 20 MHz on every domain | setup at slow: partition +5.851 ns; top +3.809 ns | cfe_group_signoff_4, noyon_cfe_signoff_8 |
| recovery and removal, every reset pin | met at both corners and modes | partition met in both modes; top met at every corner in both modes, in the sign-off and in the flat view (removal at least +0.120 ns there); before any ECO removal in shift -0.010 ns | cfe_group_signoff_4, noyon_cfe_signoff_8, make flat-timing on noyon_cfe_signoff_8, noyon_cfe_signoff_4 |
| sample rate | 958.8 MS/s (24 channels at 40 MS/s) | 958.9 MS/s top, 239.73 MS/s per partition | top bench at commit a2f1293, cfe_group_signoff_4 |
| restart command to first sample | <= 10 sample clocks | 5.13 to 5.94 in 16 restarts, RTL and routed netlists | make restart-sim on the netlists of noyon_cfe_eco_8 and cfe_group_signoff_5 |
| other groups during a stop and restart | bit-identical hit streams | identical for a stop of each group, RTL and routed netlists (12 of 12 top runs each) | make restart-sim on the netlists of noyon_cfe_eco_8 and cfe_group_signoff_5 |
| restarted group's timestamps | exact from the first sample | exact for each group, RTL and routed netlists | make restart-sim on the netlists of noyon_cfe_eco_8 and cfe_group_signoff_5 |
| each reset alone in traffic | the bench's reset runs pass | 2 of 2 runs at each level on the RTL and on the routed netlists | make reset-sim on the netlists of noyon_cfe_eco_8 and cfe_group_signoff_5 |
| flat timing across both levels (own script) | slack >= 0 at both corners and modes | setup -0.067 ns on core_clk in the functional mode at the slow corner (sign-off: +0.070 ns), met in shift; hold -0.018 ns on core_clk at the fast corner in both modes (sign-off: +0.034 ns); every reset pin meets recovery and removal in both modes (removal at least +0.120 ns) | make flat-timing on noyon_cfe_signoff_8 and cfe_group_signoff_5 |
| core_clk skew in a partition | 0.5 ns | 0.413 ns | cfe_group_signoff_4 |
| core_clk skew across the hierarchy | 0.8 ns | 1.425 ns; 0.563 ns within each partition in the flat view | make clock-skew on noyon_cfe_signoff_8 and cfe_group_signoff_5 |
| core_clk insertion from the port | 5.1 ns | 4.462 ns | make clock-skew on noyon_cfe_signoff_8 and cfe_group_signoff_5 |
| sample clock insertion | 4.6 ns | 2.327 to 2.538 ns, skew 0.481 to 0.540 ns against 0.5 ns | make clock-skew on noyon_cfe_signoff_8 and cfe_group_signoff_5 |
| cfg_clk insertion | 2.7 ns | 1.056 ns | make clock-skew on noyon_cfe_signoff_8 and cfe_group_signoff_5 |
| scan shift simulation through every chain | every chain delivers its pattern | partition 8 of 8 chains; top 39 of 39 chains, in Verilator without delays | make scan-shift-sim on the routed netlists of noyon_cfe_eco_8 and cfe_group_signoff_5 |
| no unknown control output after reset (Icarus, four-state) | none | partition RTL and synthesised netlist, top synthesised netlist: 0 unknown; top RTL: stops in elaboration (see Open) | make four-state-sim at commit dc57682 |
| partition starting utilization | 53% | 52.9% | floorplan check in CI |
| channels between partitions | <= 50 um | 49.92 um | channel-width check |
| hand-off views read back (own script) | each mode and corner within 0.02 ns of the sign-off | top setup and hold in both modes at the slow and fast corners within 0.003 ns of noyon_cfe_signoff_8 (0 misses) | make handoff-check on the hand-off of noyon_cfe_eco_8 and cfe_group_signoff_5 |
| static IR drop | 3% per rail, 2% partition, 1% top | partition 0.08%; top 0.118% VDD, 0.105% VSS; sums with the partition 0.195% and 0.187% | cfe_group_signoff_4, noyon_cfe_signoff_8; make ir-share on cfe_group_signoff_5 and noyon_cfe_signoff_8 |
| DRC, LVS, antennas, routing | clean | partition clean; top after the ECO: DRC with all extra rules, LVS, antennas and routing clean | cfe_group_signoff_4, noyon_cfe_signoff_8 |
| partition size | about 17,000 placed cells | 23,142 synthesized, 30,824 placed | cfe_group_signoff_4 |
| top size | about 12,000 cells, corrected at RTL freeze to 72,000 | 36,617 synthesized, buffers and ties aside | signoff size check at commit 5d314a0 |

The partition is about twice its planned size with `LANES = 2`, the
planned value, and the top's own logic three times its plan, mostly in
clustering (24 open clusters with their tower state) and the input
queues. One lane would halve the channels of each group, so the function
was kept and the sizes are stated here. The top region was therefore
resized (die 3,548 x 2,472 um against the plan's 3,300 x 1,800 um).

### Closed

- Benches: all runs pass at both levels, with the sample rates above.
  The partition's coverage is 99.7% of lines and 99.5% of branches, and
  its mutants 29 of 30 and 18 of 20. The top's coverage and mutants pass
  their bars in the sign-off runs that CI makes.
- The top's sign-off: SIGNOFF PASS in run noyon_cfe_signoff_8 on the
  layout of the ECO of commit dc57682: setup +0.070 ns, hold +0.034 ns,
  recovery and removal met in both modes at every corner; no pin over
  its slew, capacitance or fanout limit, a buffer at every port, DRC
  with all extra rules and LVS clean. The ECO reached them on the routed database
  with 364 added cells and one router session
  (`runs/noyon_cfe_eco_7.rst`, `runs/noyon_cfe_eco_8.rst`).
- The hand-off: `make handoff` collects GDS, LEF, Liberty per corner,
  netlist, SPEF per corner and a standing-alone SDC per mode of both
  levels from the signed-off layouts, and `make handoff-check` reads
  the top back from those views alone within 0.003 ns of run
  noyon_cfe_signoff_8 in both modes at the slow and fast corners.
- The partition: `cfe_group_signoff_5`, on the layout rebuilt from an
  empty build folder, and `cfe_group_signoff_4` before it end SIGNOFF PASS on the layout
  rebuilt with shared tie cells and the fitted wire values, with DRC and
  LVS clean (`runs/cfe_group_signoff_4.rst`), as `cfe_group_signoff_2`
  and `cfe_group_signoff_3` did on the earlier layout.
- Throughput across orbit starts: slices 14 and 15 take no buffer turn,
  so the records of a new orbit wait only for slice 13 to close. The top
  bench's random pulses cross every orbit start, and the rates without
  loss stand in the specification (`runs/noyon_cfe_orbit_starts.rst`).
- The top's placed slack: +0.102 ns at the slow corner with scan flops,
  clock gates, 5% OCV, uncertainty and the fitted wire values, which read
  about 0.7 ns worse than the earlier ones (run noyon_cfe_route_3,
  `runs/noyon_cfe_place_timing.rst`, `runs/noyon_cfe_closure.rst`).
- The core reset release in one cycle across both levels: in the flat
  view of runs noyon_cfe_signoff_3 and cfe_group_signoff_4, recovery is
  met at every core reset pin, by at least +1.205 ns in the partitions and
  +3.874 ns at the top at the slow corner, where the earlier layout
  missed by 0.863 ns (`make flat-timing`, functional mode).
- The core reset distribution: the synchronizer at the centre of its
  loads and a balanced tree built at placement, with a trunk to each
  partition pin (`flow/reset_tree.tcl`). The top's own recovery reads
  +3.874 ns at the slow corner on the flow's extraction of the routed
  run noyon_cfe_route_3, and recovery passes in the sign-off's timing
  checks (run noyon_cfe_signoff_3), where the earlier layout missed by
  0.429 ns
  (`runs/noyon_cfe_closure.rst`).
- The top's earlier layout (run noyon_cfe_route_2): routed with no
  router violation and no antenna net. Its full sign-off run
  noyon_cfe_signoff_2 ran to its end, and DRC with
  all extra rules, LVS, equivalence with the RTL, crossings, IR drop,
  power, gate-level simulation, bench, coverage, mutants and the levels
  check pass there (`runs/noyon_cfe_signoff_2.rst`).
- Scan: all 39 chains of the top and 8 of the partition shift their
  patterns in `make scan-shift-sim`, on the routed netlists of runs
  noyon_cfe_eco_8 and cfe_group_signoff_5.
- The top's clock checks, the clock slew of every register pin included,
  pass in run noyon_cfe_signoff_8: the registers that the ECO clocks
  early take their clock through a buffer of their own.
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

- Flat timing across both levels (`make flat-timing`, own script), on
  the sign-off netlists and extraction of runs noyon_cfe_signoff_8 and
  cfe_group_signoff_5: setup -0.067 ns on one core_clk endpoint
  (`u_merge.written_key[23]`) at the slow corner in the functional
  mode, and hold -0.018 ns at the fast corner in both modes, where the
  sign-off, which times the partitions by their views, reads +0.070 ns
  and +0.034 ns. The flat view and the flow read the kit's standard-cell
  Liberty from `libs.ref` (revision 0.1.4), the sign-off the flow
  platform's copy (revision 0.1.3), which an earlier comparison put
  0.17 ns apart on the partition's worst path
  (`runs/handoff_readback.rst`); on the layout of run noyon_cfe_eco_7
  the flat view and the sign-off differed by 0.174 ns in setup
  (`runs/noyon_cfe_eco_7.rst`). On that
  layout the flat view's worst hold path ran from the port `up_ready`
  to `u_uplink.count[1]`, whose input delay counts from the mean clock
  arrival of the flat view, the partitions' registers included. Every
  reset pin meets recovery and removal in the flat view, in both modes.
- Clock skew (`make clock-skew`, own script), on the sign-off netlists
  and extraction of runs noyon_cfe_signoff_8 and cfe_group_signoff_5:
  core_clk skew 0.563 ns in each partition in the flat view (target
  0.5 ns) and 1.425 ns across the levels (0.8 ns), sample clock skew
  0.530 to 0.540 ns on smp_clk0 to smp_clk2 (0.5 ns; smp_clk3
  0.481 ns). Insertion is within budget: core_clk 4.462 ns, sample
  clocks 2.327 to 2.538 ns, cfg_clk 1.056 ns. The three registers that
  the ECO clocks early are left out by name. The sign-off's own clock
  checks (clock-pin slew, registers on port paths near the mean arrival)
  pass.
- The four-state simulation of the top RTL (`make four-state-sim`) stops
  in Icarus 13's elaboration at `rtl/top/cfe_cluster.sv:934`, where an
  enumerated state takes a conditional expression without a cast; that
  line came with commit 6ec8fad, and the top RTL has not run in this
  check since. The synthesised netlists of both levels and the
  partition's RTL pass it with no unknown output. Rewritten as an
  `if`/`else`, the top RTL passes it (2,000 core cycles, 0 unknown), but
  synthesis then gives 36,863 cells instead of 36,633, so the rewrite
  waits for the next full rebuild of the top rather than going under the
  signed-off layout (`runs/four_state_top_rtl.rst`).
- Release: `v1.0` is not tagged, because no `make signoff` from a clean
  checkout has reproduced these figures. It takes about nine hours on
  this machine (partition 35 minutes and its sign-off about an hour, the
  top 3.6 hours to its route, the ECO about 1.2 hours and its sign-off
  about 2 hours), longer than a working session, and the run records
  here come from stage-by-stage builds of the same commits.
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
  logic, at commit 16b47f1): the sample FIFO's empty flag stuck at 1,
  which no reachable state can tell apart (a probe counted no read of an
  empty FIFO in all eight runs; the tool's proof did not finish). The
  earlier survivor `next_slice[4]` stuck at 1 in the merge is no longer
  drawn, and the rejoin run fails with it applied as a patch
  (`runs/noyon_cfe_rejoin_reset_access.rst`). In the partition three
  survivors are argued equivalent in the design review.
- A core reset also clears the packet decoder, as the RTL does and the
  specification now says, so a command sent during a core reset or at
  the first two `cfg_clk` edges after it is lost. No run sends one there
  (`runs/noyon_cfe_rejoin_reset_access.rst`).
- After a group reset the ADC bus carries a sample at the first edge,
  but the group's records are dropped until it realigns, so the top
  bench does not compare that sample's outcome.
- Partition hit queue drops beyond the burst rate are not in the top
  model, so no top run goes beyond it, and the top bench's workload
  window lies inside one orbit.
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
18 min 46 s at commit f211dc6, and 7 minutes at commit 627d78b on a
later machine (`make ci` 417 s of it; 5 lanes passed, 0 failed).

The full build is long. From an empty build folder the partition took
35 minutes to its views on 6 threads and its sign-off 63 minutes; the
top took 3.6 hours to its route on 8 threads (11,141 s of it in the
route stage) and its ECO 70 minutes more (4,194 s, with a sign-off run
beside it), and the top's full sign-off about two hours (runs
cfe_group_signoff_5, noyon_cfe_route_4, noyon_cfe_eco_8 and
noyon_cfe_signoff_8). `make signoff`, which runs these one after the
other, therefore takes about nine hours. The top's sign-off needs about
14 GB of memory: two at once beside other jobs exhausted the machine's
47 GB (run noyon_cfe_signoff_6).

| target | what it builds |
|---|---|
| `make place-cfe_group`, `make route-cfe_group` | the partition up to a stage |
| `make views-cfe_group` | the partition's LEF, Liberty per corner, netlist and SPEF |
| `make route-noyon_cfe` | the top on the partition's views |
| `make eco-noyon_cfe` | `final.odb`: the top's ECO on its routed database (on for the top), else the route |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels in `build/handoff`, each SDC standing alone |
| `make signoff` | every level from a clean checkout, the sign-off and the own checks |
| `make pictures` | the layout pictures in `runs/` from both levels' GDS |
| `make checks` | the own checks (four-state simulation, scan shift, stop and restart, resets, flat timing, skew, IR share, channels, hand-off read-back) |
| `make restart-sim`, `make reset-sim` | the benches' restart and reset runs on the RTL and the routed netlists of both levels |
| `make handoff-check` | the top timed from its hand-off views alone, against the sign-off's figures |
| `make model`, `make model-open` | the Murphi model of hit ordering and its open hazards (outside CI) |
