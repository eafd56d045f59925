source $::env(TILE_COMMON)/scan_stitch.tcl
stitch_scan_chains {scan_in[0] scan_in[1] scan_in[2] scan_in[3]} {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}

# supply pins of the port, repair and scan buffers added in this step
global_connect
