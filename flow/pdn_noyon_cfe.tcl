# cell grid of the top region and south strip; TopMetal1 stays off the partitions
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
    -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET)
add_pdn_stripe -grid core -layer TopMetal2 -width $::env(PDN_TM2_WIDTH) \
    -pitch $::env(PDN_TM2_PITCH) -offset $::env(PDN_TM2_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# partitions: their TopMetal1 supply pins meet the TopMetal2 stripes
define_pdn_grid -name partition -macro -cells $::env(PARTITION_MASTER) -grid_over_boundary \
    -voltage_domains CORE
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# top SRAMs lie flat, so their Metal4 supply pins run north-south under the TopMetal2 stripes
define_pdn_grid -name sram -macro -cells [list $::env(SLICE_MASTER) $::env(CLUSTER_MASTER)] \
    -grid_over_boundary -voltage_domains CORE
add_pdn_connect -grid sram -layers {Metal4 TopMetal2}
