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

**The design is not signed off.** The partition `cfe_group` is signed
off: its run `cfe_group_signoff_4`, on the layout rebuilt at commit
cd660ba with shared tie cells and the fitted wire values, ends SIGNOFF
PASS with setup +0.629 ns and hold +0.061 ns. The top `noyon_cfe` was
rebuilt on the current RTL, which closes the orbit-start throughput loss
and the two ordering hazards, with a core reset tree built at placement,
wire values fitted to the kit's extraction, critical nets first at global
route, setup repair at global route, a buffer at every port and the
partition clock pins delayed to the top's registers (run
noyon_cfe_route_3, flow and RTL of commit cd660ba). Routed with no router
violation, it read setup -0.804 ns, hold -0.059 ns and core reset
recovery +3.874 ns on the flow's own extraction. Its full sign-off run
noyon_cfe_signoff_4 passed DRC with all extra rules, LVS, equivalence,
IR drop, power and the function checks, and missed setup by 0.638 ns on
43 endpoints, hold by 0.005 ns, removal in shift by 0.010 ns, one
antenna net and 8 slew and capacitance pins.

The ECO stage on the routed database (`flow/eco*.tcl`, on for the top;
`runs/noyon_cfe_eco_4.rst`) then repaired hold and removal in shift,
clocked three registers of group 3 early for the prefetch clock gate
enables, and routed only the changed nets (run noyon_cfe_eco_4). The
sign-off run on that layout, noyon_cfe_signoff_5, was stopped in its DRC
by a machine shutdown; by then hold, removal, recovery, antennas, LVS
and equivalence passed, and setup missed by 0.489 ns on 5 endpoints
behind one net (`u_cluster.joined_found[5]`) that the ECO's fanout
buffer had overloaded, with 20 pins over their slew or capacitance
limits. The ECO now leaves nets that miss only the fanout limit alone.
These are the misses in `signoff/pending`. The rows in
`runs/signoff.csv` are still those of the full run noyon_cfe_signoff_2
on the earlier layout and RTL, since no later top run was made with
`--record`.

Both levels were then rebuilt with `make` from an empty build folder
(`runs/clean_rebuild.rst`). The partition's full sign-off on the rebuilt
layout, cfe_group_signoff_5, ends SIGNOFF PASS with every recorded figure
equal to cfe_group_signoff_4, and the top's route (run noyon_cfe_route_4)
repeats noyon_cfe_route_3 to the digit at every stage. The ECO of that
rebuild (run noyon_cfe_eco_6) also repaired slew and load in shift, which
cost 0.322 ns of setup in the functional repairs after it; that repair
was taken out again. No sign-off has been run on a top layout of the
ECO as it now stands. The figures in this README come from the runs that
each one names, recorded in `runs/runs.csv` with their commits; the
flow is that of the commit that carries this README.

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
| core clock at the slow corner with 5% OCV | 7.5 ns, slack >= 0 | partition +0.629 ns; top -0.489 ns on 5 endpoints after the ECO, -0.638 ns (43 of 17,795 endpoints) before it, -2.646 ns (543 endpoints) on the earlier layout | cfe_group_signoff_4, noyon_cfe_signoff_5 (stopped in DRC), noyon_cfe_signoff_4, noyon_cfe_signoff_2 |
| placed slack of each level | >= -0.375 ns | partition met; top +0.102 ns with the fitted wire values | cfe_group_signoff_4, noyon_cfe_route_3 |
| hold, fast corner | slack >= 0 | partition +0.061 ns; top met after the ECO, -0.005 ns (1 endpoint, a slice buffer data input) before it, -0.023 ns on the earlier layout | cfe_group_signoff_4, noyon_cfe_signoff_5 (stopped in DRC), noyon_cfe_signoff_4, noyon_cfe_signoff_2 |
| scan shift | 20 MHz on every domain | setup at slow: partition +5.851 ns; top +0.390 ns on the earlier layout | cfe_group_signoff_4, noyon_cfe_shift_resets |
| recovery and removal, every reset pin | met at both corners and modes | partition met in both modes; top met at both corners and modes after the ECO; before it removal in shift -0.010 ns on the 8 group reset synchronizer pins; on the earlier layout recovery -0.429 ns in func and removal -0.065 ns | cfe_group_signoff_4, noyon_cfe_signoff_5 (stopped in DRC), noyon_cfe_signoff_4, noyon_cfe_signoff_2, noyon_cfe_shift_resets |
| sample rate | 958.8 MS/s (24 channels at 40 MS/s) | 958.9 MS/s top, 239.73 MS/s per partition | top bench at commit a2f1293, cfe_group_signoff_4 |
| restart command to first sample | <= 10 sample clocks | 5.13 to 5.94 in 16 restarts, RTL and routed netlists | make restart-sim on noyon_cfe_route_2 and cfe_group_signoff_2 |
| other groups during a stop and restart | bit-identical hit streams | identical for a stop of each group, RTL and routed netlists | make restart-sim on noyon_cfe_route_2 and cfe_group_signoff_2 |
| restarted group's timestamps | exact from the first sample | exact for each group, RTL and routed netlists | make restart-sim on noyon_cfe_route_2 and cfe_group_signoff_2 |
| each reset alone in traffic | the bench's reset runs pass | 4 of 4 runs on the RTL and on the routed netlists | make reset-sim on noyon_cfe_route_2 and cfe_group_signoff_2 |
| flat timing across both levels (own script) | slack >= 0 at both corners and modes | functional mode: setup -0.804 ns and hold -0.059 ns on core_clk; core reset recovery at least +1.205 ns in the partitions and +3.874 ns at the top, removal met; shift mode on the earlier layout: removal -0.130 ns at the top's core_clk reset pins | make flat-timing on noyon_cfe_signoff_3 and cfe_group_signoff_4; shift on noyon_cfe_shift_resets and cfe_group_shift_resets |
| core_clk skew in a partition | 0.5 ns | 0.413 ns | cfe_group_signoff_4 |
| core_clk skew across the hierarchy | 0.8 ns | 1.683 ns; 0.612 ns within each partition in the flat view | make clock-skew on noyon_cfe_signoff_1 |
| core_clk insertion from the port | 5.1 ns | 4.700 ns | make clock-skew on noyon_cfe_signoff_1 |
| sample clock insertion | 4.6 ns | 2.394 to 2.542 ns, skew 0.528 to 0.553 ns against 0.5 ns | make clock-skew on noyon_cfe_signoff_1 |
| cfg_clk insertion | 2.7 ns | 1.037 ns, skew 0.169 ns | make clock-skew on noyon_cfe_signoff_1 |
| scan shift simulation through every chain | every chain delivers its pattern | partition 8 of 8 chains; top 39 of 39 chains, in Verilator without delays | make scan-shift-sim on the routed netlists of noyon_cfe_route_3 and cfe_group_signoff_4 |
| no unknown control output after reset (Icarus, four-state) | none | partition netlist, top netlist and top RTL: 0 unknown | make four-state-sim |
| partition starting utilization | 53% | 52.9% | floorplan check in CI |
| channels between partitions | <= 50 um | 49.92 um | channel-width check |
| hand-off views read back (own script) | each mode and corner within 0.02 ns of the sign-off | within 0.001 ns at the top, with SPEF from the new `flow/spef.tcl`; the flow's earlier SPEF read setup 0.058 ns better | make handoff-check on noyon_cfe_shift_resets |
| static IR drop | 3% per rail, 2% partition, 1% top | partition 0.08%; top 0.118% VDD, 0.105% VSS before the ECO; sums with the partition 0.189% and 0.199% on the earlier layout | cfe_group_signoff_4, noyon_cfe_signoff_4; ir-share on cfe_group_signoff_3 and noyon_cfe_signoff_2 |
| DRC, LVS, antennas, routing | clean | partition clean; top before the ECO: DRC with all extra rules, LVS and routing clean, one antenna net (ratio 246 against 200); after the ECO antennas, LVS and routing clean, DRC not finished | cfe_group_signoff_4, noyon_cfe_signoff_4, noyon_cfe_signoff_5 (stopped in DRC) |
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
  noyon_cfe_route_3 and cfe_group_signoff_4.
- The top's clock checks, the clock slew of every register pin included,
  pass in run noyon_cfe_signoff_3.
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

- The top's setup after the ECO. On the layout of run noyon_cfe_eco_4
  the sign-off (run noyon_cfe_signoff_5, stopped in DRC) reads setup
  -0.489 ns on 5 endpoints, all from `u_cluster.joined_found[5]` to
  `u_cluster.target[10]`: a fanout buffer that the ECO's `repair_design`
  put on that net for the fanout limit alone made it 0.474 pF once
  routed anew. Before the ECO the layout of noyon_cfe_route_3 missed by
  0.638 ns on 43 endpoints, at the clock gate enables of the prefetch
  rows, which the ECO's early clocks closed (`runs/noyon_cfe_eco_4.rst`).
  The ECO now holds nets that miss only the fanout limit during
  `repair_design` (run noyon_cfe_eco_5, stopped by the same shutdown
  before its routed figures). On the rebuilt top that ECO read +0.108 ns
  and +0.050 ns before routing and, routed, setup -1.469 ns on 2
  endpoints and hold met at every corner on the flow's extraction (trial
  C): setup repair had swapped two input pins of a `nand4`, and one of
  the two nets, routed again, detoured to 0.153 pF. The ECO's setup
  repair now skips pin swaps; that change has not been routed
  (`runs/clean_rebuild.rst`).
- Hold, removal and recovery pass in noyon_cfe_signoff_5, shift mode
  included, after the ECO's shift session put 256 hold buffers on the
  endpoints under 0.05 ns (the group reset synchronizer pins that missed
  removal by 0.010 ns among them). Flat timing has not been run on an
  ECO layout: on the earlier layout it found removal at the top's own
  `core_clk` reset pins -0.116 ns (slow) and -0.130 ns (fast) in shift
  (`runs/shift_reset_timing.rst`).
- The hand-off views of both levels are now written with the
  extraction that the sign-off makes, but `make handoff-check` compares
  them with the top's sign-off report, and no sign-off run has been made
  on the rebuilt top. The flow, its timing views and the flat-timing
  script read the kit's standard-cell Liberty from `libs.ref` (revision
  0.1.4), while the sign-off reads the flow platform's copy (revision
  0.1.3), which differs by 0.17 ns on the partition's worst path at the
  slow corner (`runs/handoff_readback.rst`).
- The top's electrical limits in noyon_cfe_signoff_5: the overloaded
  `u_cluster.joined_found[5]/Q` (425 to 472 fF against 300 fF) and
  `input_path[2].prefetch.rows[39]/Q` (312 fF); the slice buffer's data
  input `A_DIN[39]` at 0.4405 ns against the SRAM's 0.38 ns at the fast
  corner and 0.520 ns against 0.476 ns at the typical corner in shift,
  which the flow's repair, at the slow and fast corners, did not flag;
  and 16 pins at the slow corner in shift (worst 2.997 ns against
  2.507 ns), which the flow never times, since it repairs in the
  functional mode. The earlier layout had 35 slew, 46 capacitance and 4
  clock slew pins and 498 ports with no buffer; the rebuilt top has a
  buffer at every port and twin buffers on wide leaf clock nets, and its
  clock checks pass.
- Clock skew, on the earlier layout: 1.683 ns across the levels against 0.8 ns, 0.612 ns inside
  each partition in the flat view against 0.5 ns, and 0.53 to 0.55 ns on
  the sample clocks. A query on the flat view that `make clock-skew`
  loads (extraction of runs noyon_cfe_signoff_1 and cfe_group_signoff_3,
  slow corner) puts core_clk at the partitions' registers at 2.97 to
  4.33 ns and at the top's at 3.97 to 4.70 ns, the latest being the
  prefetch rows of one input path behind their clock gates. In the
  rebuilt top the partition clock pins are delayed by the partitions'
  own insertion to the top's registers, and arrive at 2.29 to 2.38 ns
  after the tree, where the earlier layout spread them over 1.86 to
  2.41 ns, but `make clock-skew` has not been run on it.
- The scan shift simulation runs in Verilator, two-state and without
  delays, on cell models that Yosys writes from the Liberty and own
  models of the clock gates, because Icarus did not finish the top in 50
  minutes. It shows every chain's order and length, but neither unknown
  values nor races behind the clock trees, and capture is not simulated.
- The restart and reset simulation of the netlists runs in Verilator,
  two-state and without delays, like the scan shift. The comparison with
  an uninterrupted run uses two seeds, and the partition's share of the
  restart latency is not measured on its own (`runs/restart_sim.rst`).
  The top's resets and rejoin runs changed at commits cd2e4c4 and
  16b47f1 and have not been run on the netlists since.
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
lanes. It takes about 20 minutes on 15 cores (18 min 46 s from an empty
home folder in a fresh clone, at commit f211dc6).

The full build is long. From an empty build folder the partition took
35 minutes to its views on 6 threads and its sign-off 63 minutes; the
top took 3.6 hours to its route on 8 threads (11,141 s of it in the
route stage) and its ECO about 1.5 hours more, and the top's last full
sign-off took 2.1 hours (runs cfe_group_signoff_5, noyon_cfe_route_4,
noyon_cfe_eco_4 and noyon_cfe_signoff_4). `make signoff`, which runs
these one after the other, therefore takes about nine hours.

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
