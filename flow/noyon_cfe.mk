export TOP = noyon_cfe
# pinned, so that every rebuild runs as the last. Runs noyon_cfe_route_3 (9 threads) and _4 (8) gave
# the same figures at every stage; from the rebuild of the layout with B7 on, the top builds on 14 of
# the machine's 15 cores, since at 8 its layout and sign-off take longer than one working session
export THREADS = 14

# synthesis, with the partition as a black box
export RTL_FILES = $(wildcard rtl/common/*.sv) $(wildcard rtl/group/*.sv) $(wildcard rtl/top/*.sv)
export SYNTH_BLACKBOXES = cfe_group
# buf_1 is too weak for the top's long wires: fanout trees of it cost about 1 ns a stage
DONT_USE_CELLS += sg13g2_buf_1
export MACRO_NAMES = RM_IHPSG13_1P_256x48_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
export ABC_PERIOD_PS = 7500

# partition views from its placed database
export PARTITION_LEFS = $(ROOT)/build/cfe_group/cfe_group.lef
export PARTITION_LIBS = $(ROOT)/build/cfe_group/cfe_group_slow.lib
PARTITION_GDS = $(ROOT)/build/cfe_group/final.gds

# floorplan
export FLOORPLAN_PLAN = $(FLOW_DIR)/floorplan_noyon_cfe.tcl
export SCAN_EXCLUDE = *stage1_reg*
# fixed outline: the core is 3,507.84 um wide from the partitions and channels, and its height
# was sized at RTL freeze for a top region at 35% of the scan netlist's cell area
export CORE_HEIGHT = 2426.76
export CORE_MARGIN = 20
export PARTITION_MASTER = cfe_group
export PARTITIONS = u_group0 u_group1 u_group2 u_group3
export PARTITION_CHANNEL = 50
export SOUTH_STRIP = 40
export GROUP_CLOCK_UNITS = group_clock?0?.* group_clock?1?.* group_clock?2?.* group_clock?3?.*
export GROUP_CLOCK_PORTS = smp_clk0 smp_clk1 smp_clk2 smp_clk3
export TOP_REGISTERS = u_config.* u_control.* reg_* group_enable* group_orbit* group_aligned* input_path* u_merge.*
export MACRO_HALO = 20
export SLICE_MASTER = RM_IHPSG13_1P_256x48_c2_bm_bist
export CLUSTER_MASTER = RM_IHPSG13_1P_256x64_c2_bm_bist
export CLOCK_ENTRY_GAP = 40
export PINS_UNDER_PARTITIONS = adc%_data* smp_clk% smp_rst_n%
export PINS_NORTH_CENTRE = core_clk core_rst_n
export PINS_SOUTH =
export PINS_NORTH = scan_* test_mode
export PINS_EAST = cfg_* up_*
export PINS_WEST =
export PIN_LAYER_HORIZONTAL = Metal3
export PIN_LAYER_VERTICAL = Metal2
export PIN_MIN_DISTANCE = 2
export MAX_ROUTING_LAYER = TopMetal2

# power grid
export PDN_PLAN = $(FLOW_DIR)/pdn_noyon_cfe.tcl
export PDN_TM1_WIDTH = 2.2
export PDN_TM1_PITCH = 50.0
export PDN_TM1_OFFSET = 25.0
export PDN_TM2_WIDTH = 4.0
export PDN_TM2_PITCH = 60.0
export PDN_TM2_OFFSET = 30.0

# placement: the top region's rows take 2.28 mm2, 1.95 mm2 of it outside the macros and their halos,
# and the placed cells of the group-list RTL take 1.02 mm2. At 0.42 the placer could not hold them
# there and spread the rest over the south strip, where run noyon_cfe_route_14 had config FIFO read
# logic and a merge gate at y 26 to 57 um with every pin of theirs in the top region, 1,700 um away.
# At 0.50 they fit
export PLACE_DENSITY = 0.50
# a tie cell serves up to 8 constant pins within 40 um, at their centre
export TIE_SHARING = 8 40
# a buffer at every port, beside its pin
export PORT_BUFFER = sg13g2_buf_4
# core reset: the synchronizer at the centre of its loads, a tree of buf_8 to the registers and a
# buf_16 trunk with a buffer at each partition's pin, ahead of repair
export RESET_TREE_NET = core_reset_sync.rst_n_out
export RESET_TREE_SYNC = core_reset_sync.*
export RESET_TREE_BUFFER = sg13g2_buf_8
export RESET_TREE_TRUNK = sg13g2_buf_16
export PLACE_PAD = 0
# timing-driven global placement keeps the long top-level paths together
export PLACE_TIMING_DRIVEN = 1
export PLACE_ROUTABILITY_DRIVEN = 1
# setup repair after legalization, on half of the failing endpoints
export PLACE_SETUP_REPAIR = -repair_tns 50 -max_passes 10
# repair strings rebuffer cells in series on side paths it cannot fix; those chains are taken out
export REMOVE_BUFFER_CHAINS = 1
# repair and tree buffers over a partition move to the rows beside it; the strip under it
# fills up, so the legalizer may take them up to the top region, 1,640 um away
export DETAIL_MAX_DISPLACEMENT = 2000 2000
export SCAN_ENABLE = scan_en
export SCAN_IN = scan_in
export SCAN_OUT = scan_out
export SCAN_CHAINS = core_clk:32,33 cfg_clk:34 smp_clk0:35 smp_clk1:36 smp_clk2:37 smp_clk3:38

# clock tree and repair, at the slow and fast corners
export CTS_CLUSTER_SIZE = 8
export CTS_CLUSTER_DIAMETER = 60
export CTS_BUF_DISTANCE = 100
export CTS_BUFFERS = sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8
export CTS_ROOT_BUFFER = sg13g2_buf_16
# the placement estimate reads 0.2 to 0.4 ns better than the global route on the worst paths, so the tree
# stage repairs setup with that margin, where repair is quick, and leaves little to global route
export SETUP_MARGIN = 0.3
# leaf clock nets over this half-perimeter, in um, get a twin buffer for the farther half of their registers
export CTS_CLOCK_SPAN = 400
# buffers that delay each partition clock pin until the partition's registers meet the top's
export PARTITION_CLOCK_BUFFER = sg13g2_buf_4
export HOLD_MARGIN = 0.05
# after the tree, setup repair on every failing endpoint; clock gate enables lose the latency of the gated branch
export SETUP_REPAIR_LIMITS = -repair_tns 100 -max_passes 20

# routing
# the timing-driven placement gathers the merge, clustering and queue paths in the middle of the
# top region, which overflowed Metal3 and Metal5 there with the partition's adjustments
export MIN_ROUTING_LAYER = Metal2
export LAYER_ADJUSTMENTS = Metal2:0.5 Metal3:0.3 Metal4:0.1 Metal5:0.05 TopMetal1:0.1 TopMetal2:0.1
# slew and load repair at global route with room for the routed wires, and setup repair with a
# margin for their detours, about 0.26 ns on the worst paths (runs/noyon_cfe_rc_correlation.rst)
export ROUTE_REPAIR_MARGINS = -slew_margin 20 -cap_margin 20
export ROUTE_SETUP_MARGIN = 0.3
# the worst 10% of nets by slack take the congested middle first, and long nets go up by resistance:
# -0.779 ns at global route against -1.083 ns without, on the same tree (runs/noyon_cfe_closure.rst)
export GLOBAL_ROUTE_ARGS = -critical_nets_percentage 10 -resistance_aware
export ANTENNA_CELL = sg13g2_antennanp
export ANTENNA_MARGIN = 30
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1

# ECO on the routed database: hold and removal in scan shift, then slew, load, setup and hold
# the extraction is scaled to the corners, so the margins are small
export ECO = 1
export ECO_DESIGN_MARGIN = 10
# setup margin of the ECO's repair on Steiner estimates: run noyon_cfe_eco_8 read +0.099 ns there
# and -0.067 ns on its routed extraction (runs/noyon_cfe_eco_8.rst), so the margin covers that gap
export ECO_SETUP_MARGIN = 0.25
# delay cells between a held net across the partitions and an endpoint that misses hold in shift
export ECO_DELAY_CELL = sg13g2_dlygate4sd1_1
# hold delay cells on paths that miss setup come out before repair, which puts back what hold needs
export ECO_HOLD_CELLS = sg13g2_dlygate*
# useful skew, register pattern and advance in ns. Group 3's run state (the last stage of its
# synchronizer), enable and aligned flag meet in one gate that drives the enables of the prefetch
# row clock gates, which are clocked 1.4 ns before the registers; these three registers take their
# clock 1 ns earlier from their branch of the tree. Each has one short input path, whose setup
# slack the stage checks before it moves the clock, and whose hold gains.
export ECO_EARLY_CLOCK = u_control.group_sync.q?11?* 1.0 u_merge.enable?3?* 1.0 group_aligned?3?* 1.0
export ECO_CLOCK_BUFFERS = sg13g2_buf_*
# a buffer that drives a held net across the partitions over its limits takes this master
export ECO_HELD_DRIVER = sg13g2_buf_16
