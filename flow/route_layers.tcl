# layers and capacity; Metal2 is kept clear for pin access
set layers "$::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"
set_routing_layers -signal $layers -clock $layers
set top_level [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
foreach adjustment $::env(LAYER_ADJUSTMENTS) {
    lassign [split $adjustment :] layer value
    if { [[$tech findLayer $layer] getRoutingLevel] <= $top_level } {
        set_global_routing_layer_adjustment $layer $value
    }
}
