source $::env(PXD_ROOT)/flow/common/scan_stitch.tcl

# The synchronizer leads its chain, so that no chain ends on its first stage.
stitch_scan_chains {scan_in[32] scan_in[33] scan_in[34] scan_in[35]} \
  {scan_out[32] scan_out[33] scan_out[34] scan_out[35]} {u_reset_sync/*}
