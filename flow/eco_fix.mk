# settings of the last repairs on the routed ECO database alone (flow/eco_fix.tcl), apart from the
# ECO's settings, so that a change here reruns those repairs and nothing before them

# setup margin: at the worst endpoint of run noyon_cfe_eco_19 the routed extraction read within
# 0.03 ns of the ECO's Steiner estimate (-0.209 against -0.187 ns), and this session changes few nets
export ECO_FIX_SETUP_MARGIN = 0.10
# the hold delay cells from the longest delay to the shortest, which eco_trim_delay_cells steps down
export ECO_FIX_DELAY_LADDER = sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1
