source $::env(PXD_ROOT)/flow/common/scan_stitch.tcl

# The synchronizer leads its chain, so that no chain ends on its first stage.
stitch_scan_chains {scan_in[32] scan_in[33] scan_in[34] scan_in[35]} \
  {scan_out[32] scan_out[33] scan_out[34] scan_out[35]} {u_reset_sync/*}

# fences
# The regions steer global placement only. Detailed placement keeps every
# other cell out of them, so when they stayed, the 2,500 beat-bus repeaters
# that repair adds were packed at 90% against the egresses' south edge, the
# spine's IR hot spot.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}
