# settings of the last repairs on the routed ECO database alone (flow/eco_fix.tcl), apart from the
# ECO's settings, so that a change here reruns those repairs and nothing before them

# setup margin: at the worst endpoint of run noyon_cfe_eco_19 the routed extraction read within
# 0.03 ns of the ECO's Steiner estimate (-0.209 against -0.187 ns), and this session changes few nets
export ECO_FIX_SETUP_MARGIN = 0.10
# the hold delay cells from the longest delay to the shortest, which eco_trim_delay_cells steps down
export ECO_FIX_DELAY_LADDER = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
# the latest core_clk arrival of a register of the level at the slow corner (ns), and the reach (um)
# within which a later one finds a register of its clock gate to take its clock from
# (eco_late_clock_pins): the latest register of the partitions arrives at 4.798 ns in the flat view
# of the routed ECO database of the layout with B7, read by scripts/clock_skew.tcl's loading
# with that database's netlist and extraction and the partition's. slice_drops[2], at 4.884 ns, lies
# 226 um from slice_drops[3] and 229 um from slice_drops[4], the nearest registers of its clock gate
export ECO_FIX_CLOCK_LATEST = 4.80
export ECO_FIX_CLOCK_REACH = 250
