set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_xlo [expr {[$core xMin] / double($dbu)}]
set core_ylo [expr {[$core yMin] / double($dbu)}]
set core_xhi [expr {[$core xMax] / double($dbu)}]
set core_yhi [expr {[$core yMax] / double($dbu)}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]

# tiles, west to east by tile number
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pxd_tile"} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend tiles [list $number $inst]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] {lindex $entry 1}]
if {[llength $tiles] != 8} {
  utl::error FLW 101 "expected 8 pxd_tile instances, found [llength $tiles]"
}

set master [[lindex $tiles 0] getMaster]
set tile_width [expr {[$master getWidth] / double($dbu)}]
set tile_height [expr {[$master getHeight] / double($dbu)}]

# Tile origins are kept on a 0.192 um grid, the common multiple of the M4, M5
# and M6 track pitches, so that every tile pin and band lies on the top's
# tracks.
set grid 0.192
set channel $::env(TILE_CHANNEL)
set tile_pitch [expr {round(($tile_width + $channel) / $grid) * $grid}]
set row_width [expr {7 * $tile_pitch + $tile_width}]
set tile_x0 [expr {round(($die_width - $row_width) / 2 / $grid) * $grid}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set strip [expr {$::env(PORT_STRIP_ROWS) * $row_height}]
set tile_y0 [expr {ceil(($core_ylo + $strip + $::env(MACRO_ROWS_HALO_Y)) / $grid) * $grid}]

set index 0
foreach inst $tiles {
  set x [expr {$tile_x0 + $index * $tile_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $tile_y0] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  incr index
}
utl::info FLW 102 [format "tiles %.3f x %.3f um at pitch %.3f um, channel %.3f um, row from x %.3f y %.3f" \
  $tile_width $tile_height $tile_pitch [expr {$tile_pitch - $tile_width}] $tile_x0 $tile_y0]

# spine regions
set spine_ylo [expr {$tile_y0 + $tile_height + $::env(MACRO_ROWS_HALO_Y)}]
set spine_depth [expr {$core_yhi - $spine_ylo}]
utl::info FLW 103 [format "spine from y %.3f to %.3f, %.3f um deep" $spine_ylo $core_yhi $spine_depth]

proc matching {patterns} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend found $inst
        break
      }
    }
  }
  if {[llength $found] == 0} {
    utl::error FLW 104 "no instance matches $patterns"
  }
  return $found
}

proc cell_area {insts} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
  return $area
}

proc fence {name xlo ylo xhi yhi insts} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set row [lindex [$block getRows] 0]
  set site [$row getSite]
  set origin [$row getOrigin]
  set site_width [$site getWidth]
  set row_height [$site getHeight]
  set x0 [lindex $origin 0]
  set y0 [lindex $origin 1]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region \
    [expr {$x0 + int(ceil(($xlo * $dbu - $x0) / double($site_width))) * $site_width}] \
    [expr {$y0 + int(ceil(($ylo * $dbu - $y0) / double($row_height))) * $row_height}] \
    [expr {$x0 + int(floor(($xhi * $dbu - $x0) / double($site_width))) * $site_width}] \
    [expr {$y0 + int(floor(($yhi * $dbu - $y0) / double($row_height))) * $row_height}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  set area [expr {($xhi - $xlo) * ($yhi - $ylo)}]
  utl::info FLW 105 [format "region %s: %d instances, %.0f um2 of cells in %.1f x %.1f um (%.0f%%)" \
    $name [llength $insts] [cell_area $insts] [expr {$xhi - $xlo}] [expr {$yhi - $ylo}] \
    [expr {100 * [cell_area $insts] / $area}]]
}

# Each egress sits above its core's tile, in the north part of the spine next
# to its link pins. The south part is left open for the beat-bus repeaters,
# which join no region.
set egress_ylo [expr {$core_yhi - $::env(EGRESS_DEPTH)}]
for {set k 0} {$k < 8} {incr k} {
  set box [[lindex $tiles $k] getBBox]
  set xlo [expr {max($core_xlo, [$box xMin] / double($dbu) - $channel / 2)}]
  set xhi [expr {min($core_xhi, [$box xMax] / double($dbu) + $channel / 2)}]
  fence egress_$k $xlo $egress_ylo $xhi $core_yhi [matching [list [string map [list K $k] {g_core\\\[K\\\].u_egress/*}]]]
}

# arbitration block in the middle, under egresses 3 and 4, as wide as its
# cells need at the given utilization
set arbitration [matching {g_mirror* g_core*.u_arbiter/* u_reset_sync/* u_spine_node/* spine_rst_n*}]
set half_width [expr {[cell_area $arbitration] / ($::env(ARBITER_UTILIZATION) * $::env(ARBITER_DEPTH)) / 2}]
set middle [expr {$die_width / 2}]
fence arbitration [expr {$middle - $half_width}] $spine_ylo [expr {$middle + $half_width}] \
  [expr {$spine_ylo + $::env(ARBITER_DEPTH)}] $arbitration

# centre of the repeater band, where the clock trunk will run
odb::dbDoubleProperty_create $block trunk_y [expr {($spine_ylo + $::env(ARBITER_DEPTH) + $egress_ylo) / 2}]

# ring stages
# The spine node sits in the arbitration block, and each ring stage halves
# the run between it and the ring pins of the tile at its end of the row, on
# the west edge of tile 0 and the east edge of tile 7. Left to the placer,
# both stages sat beside the node, and tile 0's ring inputs were driven over
# about 240 um.
foreach {stage index} {u_ring_west 0 u_ring_east 7} {
  set box [[lindex $tiles $index] getBBox]
  set edge [expr {($index == 0 ? [$box xMin] : [$box xMax]) / double($dbu)}]
  set centre [expr {($edge + $middle) / 2}]
  set cells [matching [list $stage/*]]
  set half_width [expr {[cell_area $cells] / ($::env(ARBITER_UTILIZATION) * $::env(RING_STAGE_DEPTH)) / 2}]
  fence $stage [expr {$centre - $half_width}] $spine_ylo [expr {$centre + $half_width}] \
    [expr {$spine_ylo + $::env(RING_STAGE_DEPTH)}] $cells
}
