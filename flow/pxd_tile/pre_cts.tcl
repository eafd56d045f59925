# scan order by clock gate
source $::env(TILE_COMMON)/scan_stitch.tcl
source $::env(TILE_COMMON)/scan_reorder.tcl
reorder_scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# The platform's clock wire estimate (51 ohm/um) is above every routing
# layer's, and the tree built for it was unbalanced within the gated groups.
# The tree is built and timed with M5's values instead.
set_wire_rc -clock -layer M5
