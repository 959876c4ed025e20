# settings of the last repairs on the routed ECO database alone (flow/eco_fix.tcl), apart from the
# ECO's settings, so that a change here reruns those repairs and nothing before them

# setup margin: at the worst endpoint of run noyon_cfe_eco_19 the routed extraction read within
# 0.03 ns of the ECO's Steiner estimate (-0.209 against -0.187 ns), and this session changes few nets
export ECO_FIX_SETUP_MARGIN = 0.10
