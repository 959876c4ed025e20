# settings of the ECO sessions alone (flow/eco*.tcl). They live apart from the level's settings,
# which every stage hashes, so that a change here reruns the ECO and nothing before it.

# a buffer beside a driver that misses its load or its loads' slew limit and has no larger size
export ECO_DRIVER_BUFFER = sg13g2_buf_4
# a top SRAM input whose driver lies farther away than this (um, x and y summed) gets that buffer
# beside it; the sign-off read a slice buffer's A_DIN[34] 817 um away over its fast-corner limit
export ECO_MACRO_PIN_REACH = 700
# a register or clock gate whose clock pin lies farther than the reach (um, x and y summed) from
# the driver of its clock net takes its clock through the leaf buffer, on the way from the driver
# to its group's centre and at most the span from that centre, and a clock buffer farther than the
# repeater reach takes the repeater halfway (flow/eco_common.tcl, eco_clock_far_pins): run
# noyon_cfe_route_15's tree left leaf buffers 1,300 um from their registers, with 0.50 to 0.63 ns
# of clock-pin slew at the slow corner, and others up to 1,844 um from their driver
export ECO_CLOCK_PIN_REACH = 400
export ECO_CLOCK_LEAF_SPAN = 600
export ECO_CLOCK_LEAF_BUFFER = sg13g2_buf_8
export ECO_CLOCK_REPEATER_REACH = 1000
export ECO_CLOCK_REPEATER = sg13g2_buf_16
# clocks whose register tree at the top takes repeaters of that kind ahead of its root, with their
# count (flow/eco_common.tcl, eco_register_tree_delay). On the tree stage of run noyon_cfe_route_15
# each sample clock reached its group clock unit's registers in the south strip 0.50 to 0.58 ns
# before the latest sample registers of its partition (2.100 against 2.676 ns on smp_clk0), and
# the earliest of the partition's arrive about 0.12 ns after its latest; one repeater takes the
# strip's registers 0.13 ns later
export ECO_REGISTER_TREE_DELAY = smp_clk0 1 smp_clk1 1 smp_clk2 1 smp_clk3 1
# the buffer beside each early-clocked register (ECO_EARLY_CLOCK), so that its clock pin keeps a
# sharp edge: hung on the tree net itself, the pin read 202.61 ps against 150 ps at typical
export ECO_EARLY_CLOCK_BUFFER = sg13g2_buf_8
# the level's ECO_DELAY_CELL also goes on the branch of each endpoint that hold repair leaves
# under its margin
# hold margin of the functional repairs on the routed extraction. With the level's 0.05 ns the
# flow's own extraction still read -0.009 ns at the fast corner after routing and flat timing
# -0.018 ns (runs/noyon_cfe_eco_8.rst), so the ECO keeps 0.08 ns
export ECO_HOLD_MARGIN = 0.08
# hold margin of SRAM input pins at the fast corner. The router session of run noyon_cfe_eco_17 took
# u_slice_store.slice_buffer[1].memory.macro/A_DIN[39] from +0.080 to -0.038 ns, through a clock
# buffer's routed load, and the functional session of run noyon_cfe_eco_18 left 12 SRAM input pins
# under 0.10 ns and 45 under 0.20 ns, all of u_framer.cluster_buffer; the margin is the ECO's 0.08 ns
# and that 0.118 ns, rounded up
export ECO_MACRO_HOLD_MARGIN = 0.20
# removal and hold margin of the pins that a reset or scan input port drives, in shift at the fast corner (flow/eco_shift.tcl):
# the level's hold margin and the 0.117 ns by which flat timing, whose port budgets count from the mean
# clock arrival over the partitions' registers too, read the core reset synchronizer worse than the top
# alone on noyon_cfe_signoff_10 (-0.033 against +0.084 ns), rounded up
export ECO_SHIFT_RESET_MARGIN = 0.20
# nets routed again alone after the router session (flow/eco_route.tcl)
export ECO_REROUTE_NETS = u_cluster.other_newest\[8\]
