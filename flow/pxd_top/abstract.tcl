set view $::env(ABSTRACT_VIEW)
set out $::env(ABSTRACT_DIR)
file mkdir $out

# layout view
if {$view eq "lef"} {
  read_db $::env(ABSTRACT_DB)
  write_abstract_lef -bloat_occupied_layers $out/pxd_top.lef
  utl::info FLW 951 "wrote $out/pxd_top.lef"
  exit
}

# timing view at one corner, with the tiles' views of the same corner
# The slow and fast lists hold the tile's view already.
if {$view eq "typical"} {
  set libraries [concat $::env(TC_NLDM_LIB_FILES) $::env(TILE_LIB_TYPICAL)]
} else {
  set libraries $::env([dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $view])
}
source [file dirname [info script]]/../common/timing_view.tcl
foreach library $libraries {
  if {[regexp {/pxd_tile_[a-z]+\.lib$} $library]} {
    read_block_view $library
  } else {
    read_liberty $library
  }
}
read_db $::env(ABSTRACT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
set port_drivers 0
read_view_sdc $::env(ABSTRACT_SDC)
set parasitics [list read_spef [file rootname $::env(ABSTRACT_DB)].spef]
{*}$parasitics
set_clock_latency -source 0 [all_clocks]
write_view pxd_top_$view pxd_top $out/pxd_top_$view.lib $parasitics
utl::info FLW 952 "wrote $out/pxd_top_$view.lib from [file tail $::env(ABSTRACT_DB)]"
