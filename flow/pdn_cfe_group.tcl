# cell grid, pinned out on TopMetal1 for the top level
# Metal1 rails join TopMetal1 directly: Metal5 straps left pdngen with unrepaired rail channels (PDN-0179)
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $::env(PDN_TM1_WIDTH) \
    -pitch $::env(PDN_TM1_PITCH) -offset $::env(PDN_TM1_OFFSET)
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# delay-line macros stand upright, so their Metal4 supply pins run east-west under the
# TopMetal1 stripes, which reach down to them through Metal5
# stripes of the macro grid's own broke the connectivity check (PSM-0069), so it only connects
define_pdn_grid -name delay_line -macro -cells $::env(DELAY_LINE_MASTER) -grid_over_boundary \
    -voltage_domains CORE
add_pdn_connect -grid delay_line -layers {Metal4 TopMetal1}
