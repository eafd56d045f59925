# M6 bands for the top's beat buses
# They are reserved after the grid, because pdngen ran for 30 minutes and took
# 25 GB without finishing when the blockages were already in place. Each
# blockage covers exactly the band's minimum-width wires, so that the tile can
# still route the tracks next to a band.
set block [ord::get_db_block]
set m6 [[ord::get_db_tech] findLayer M6]
set m6_tracks [[$block findTrackGrid $m6] getGridY]
set die [$block getDieArea]
set half_width [expr {[$m6 getWidth] / 2}]
set bands 0
for {set first $::env(BAND_FIRST_TRACK)} {$first + $::env(BAND_TRACKS) <= [llength $m6_tracks]} {incr first $::env(BAND_PERIOD_TRACKS)} {
  set bottom [expr {[lindex $m6_tracks $first] - $half_width}]
  set top [expr {[lindex $m6_tracks [expr {$first + $::env(BAND_TRACKS) - 1}]] + $half_width}]
  odb::dbObstruction_create $block $m6 [$die xMin] $bottom [$die xMax] $top
  incr bands
}
utl::info FLW 931 "$bands M6 bands of $::env(BAND_TRACKS) tracks every $::env(BAND_PERIOD_TRACKS) tracks"
