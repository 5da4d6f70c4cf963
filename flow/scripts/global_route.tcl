source [file join [file dirname [info script]] legalize.tcl]
source [file join [file dirname [info script]] strip_foot.tcl]
source [file join [file dirname [info script]] macro_ties.tcl]

# routing resources
# Lower layers keep more tracks in reserve than the stock 0.2, to leave room for pin access and
# to shorten detailed routing. The placer does not see these figures.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.1
set_global_routing_layer_adjustment met4 0.1


# Clock nets are routed on met3 and met4 only, the layers of the estimate that the tree is built
# and balanced on (the platform's clock wires on met3). Without this rule, run r07's global route
# had put 2.5% of the tree nets' segments on met1 and met2.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock met3-$::env(MAX_ROUTING_LAYER)
