# earliest arrivals of the tiles
# Each tile view has an earliest-arrival twin, NAME_min.lib, whose outputs
# leave up to 18.9 ps before the view's at SS (runs/view_check.rst). The
# session reads it as the minimum library of its corner, so that hold at the
# tiles' outputs is timed and repaired against the earliest arrival and setup
# against the latest.
foreach {corner variable} {slow TILE_LIB_SLOW_MIN fast TILE_LIB_FAST_MIN} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    utl::error FLW 441 "missing earliest-arrival tile view $variable"
  }
  read_liberty -corner $corner -min $::env($variable)
  utl::info FLW 442 "tile view [file tail $::env($variable)] read as the minimum of corner $corner"
}
