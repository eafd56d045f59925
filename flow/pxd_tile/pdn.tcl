# supplies
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# strap places
# The M6 straps sit in the middle of the gaps between the M6 bands, VDD below
# a band and VSS above it, each centred on an M6 track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m6_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M6]] getGridY]
set m6_pitch [expr {double([lindex $m6_tracks 1] - [lindex $m6_tracks 0]) / $dbu}]
set band_pitch [expr {$::env(BAND_PERIOD_TRACKS) * $m6_pitch}]
set gap [expr {($::env(BAND_PERIOD_TRACKS) - $::env(BAND_TRACKS)) / 2}]
set vdd_track [expr {$::env(BAND_FIRST_TRACK) - ($gap + 1) / 2}]
set vss_track [expr {$::env(BAND_FIRST_TRACK) + $::env(BAND_TRACKS) + $gap / 2}]
set m6_width 0.288
set vdd_offset [expr {double([lindex $m6_tracks $vdd_track] - [$core yMin]) / $dbu}]
set vss_offset [expr {double([lindex $m6_tracks $vss_track] - [$core yMin]) / $dbu}]

# grid
define_pdn_grid -name tile -voltage_domains CORE -pins M6
add_pdn_stripe -grid tile -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid tile -layer M5 -width 0.12 -spacing 0.072 -pitch 4.32 -offset 1.0 -snap_to_grid
add_pdn_stripe -grid tile -layer M6 -width $m6_width -pitch $band_pitch -offset $vdd_offset -nets VDD
add_pdn_stripe -grid tile -layer M6 -width $m6_width -pitch $band_pitch -offset $vss_offset -nets VSS

# edge straps
# The periodic straps leave the rows along the south edge 4 to 5 um from the
# nearest VSS strap and those along the north edge as far from VDD, and under
# the virus those rows had the tile's worst drop on each net. Each edge gets
# one strap of the missing net, 10 tracks from the last strap of the other.
set last_vss_track [expr {$vss_track + $::env(BAND_PERIOD_TRACKS) * ((([llength $m6_tracks] - 1) - $vss_track) / $::env(BAND_PERIOD_TRACKS))}]
set south_vss_offset [expr {double([lindex $m6_tracks [expr {$vdd_track + 10}]] - [$core yMin]) / $dbu}]
set north_vdd_offset [expr {double([lindex $m6_tracks [expr {$last_vss_track - 10}]] - [$core yMin]) / $dbu}]
add_pdn_stripe -grid tile -layer M6 -width $m6_width -pitch $band_pitch -offset $south_vss_offset -nets VSS -number_of_straps 1
add_pdn_stripe -grid tile -layer M6 -width $m6_width -pitch $band_pitch -offset $north_vdd_offset -nets VDD -number_of_straps 1
add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}

