# The design repair of the routing stage fixes slew with a 30% margin, to
# 224 ps against the 320 ps limit, on global-route parasitics. Without it, in
# run top_spine_48, detailed routing left 260 pins over the limit. Routing
# the same nets a second time moved load-pin slews by a factor of up to 1.40
# (99.9th percentile 1.21, runs/top_eco.rst), and 224 ps times 1.40 is 314 ps,
# so a pin repaired here stays under the limit through such a change. The
# margin is set here, for this stage alone, so that placement's repair is
# unchanged.
set ::env(SLEW_MARGIN) 30
