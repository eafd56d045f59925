# The design repair of the routing stage fixes slew with a 30% margin, to
# 224 ps against the 320 ps limit, on global-route parasitics. Without it, in
# run top_spine_48, detailed routing left 260 pins over the limit. Routing
# the same nets a second time moved load-pin slews by a factor of up to 1.40
# (99.9th percentile 1.21, runs/top_eco.rst), and 224 ps times 1.40 is 314 ps,
# so a pin repaired here stays under the limit through such a change. The
# margin is set here, for this stage alone, so that placement's repair is
# unchanged.
set ::env(SLEW_MARGIN) 30

# Clock nets that drive no register (the trunk, and the wires from it to the
# branch buffers and chains) are routed on M4 to M7, which have under half
# the resistance of M2 and M3 a micron, the trees being built with M5's
# values. The router keeps nets with registers on them on the signal layers.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-$::env(MAX_ROUTING_LAYER)

# The repair after global routing times hold against the tiles' earliest
# arrivals.
source [file join [file dirname [info script]] tile_min_views.tcl]
