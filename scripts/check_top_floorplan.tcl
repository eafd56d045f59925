read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc um {value} {
  return [expr {$value / $::dbu}]
}

proc check {condition message} {
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

# tile row
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pxd_tile"} {
    lappend tiles [list [$inst getName] [um [[$inst getBBox] xMin]] $inst]
  }
}
check {[llength $tiles] == 8} "8 pxd_tile instances ([llength $tiles])"
set tiles [lsort -real -index 1 $tiles]
set names [lmap tile $tiles {lindex $tile 0}]
check {$names eq [lmap k {0 1 2 3 4 5 6 7} {string cat u_tile_ $k}]} "tiles west to east in tile order ($names)"

set previous ""
foreach tile $tiles {
  lassign $tile name x inst
  set box [$inst getBBox]
  check {[$inst getOrient] eq "R0"} "$name orientation R0 ([$inst getOrient])"
  check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name fixed ([$inst getPlacementStatus])"
  check {[$box xMin] % 192 == 0 && [$box yMin] % 192 == 0} \
    "$name origin on the 0.192 um track grid ([um [$box xMin]] [um [$box yMin]])"
  set strip [um [expr {[$box yMin] - [$die yMin]}]]
  check {$strip >= 4.0 && $strip <= 7.0} "$name on the south edge above the port strip ($strip um)"
  set spine [um [expr {[$core yMax] - [$box yMax]}]]
  check {$spine >= 36.0 && $spine <= 40.0} "spine above $name 36 to 40 um deep ($spine um)"
  if {$previous ne ""} {
    set channel [um [expr {[$box xMin] - [$previous xMax]}]]
    check {$channel > 0 && $channel <= 12.0} "channel west of $name at most 12 um ($channel um)"
    check {[$box yMin] == [$previous yMin]} "$name in line with its west neighbour"
  }
  set previous $box
}

set west [um [expr {[[[lindex $tiles 0 2] getBBox] xMin] - [$die xMin]}]]
set east [um [expr {[$die xMax] - [[[lindex $tiles end 2] getBBox] xMax]}]]
check {$west <= 12.0 && $east <= 12.0} "tile row spans the die, margins at most 12 um ($west, $east um)"

# M6 bands kept free in the tile abstract
set master [[lindex $tiles 0 2] getMaster]
set height [$master getHeight]
set blocked {}
foreach obs [$master getObstructions] {
  if {[[$obs getTechLayer] getName] eq "M6"} {
    lappend blocked [list [$obs yMin] [$obs yMax]]
  }
}
set covered 0
set reach 0
foreach span [lsort -integer -index 0 $blocked] {
  lassign $span low high
  set low [expr {max($low, $reach)}]
  if {$high > $low} {
    incr covered [expr {$high - $low}]
    set reach $high
  }
}
set free [expr {1.0 - double($covered) / $height}]
check {$free >= 0.30} [format "tile abstract leaves %.0f%% of its height free on M6 for the bands" [expr {100 * $free}]]

# pin sides
set link_width {depth_tag 8 depth_coverage 32 depth_primitive 160 depth_position 64 warp_data 140 scan_in 4 scan_out 4}
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} continue
  set name [$bterm getName]
  set pins [$bterm getBPins]
  if {[llength $pins] == 0 || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
    lappend misplaced "$name unplaced"
    continue
  }
  set box [[lindex $pins 0] getBBox]
  foreach box_layer [[lindex $pins 0] getBoxes] {
    if {[[$box_layer getTechLayer] getRoutingLevel] > 7} {
      lappend misplaced "$name above M7"
    }
  }
  set north [expr {[$box yMax] == [$die yMax]}]
  set south [expr {[$box yMin] == [$die yMin]}]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  regexp {^([a-z_]+)(?:\[(\d+)\])?$} $name -> base bit
  set link ""
  if {$bit ne ""} {
    set link [expr {[dict exists $link_width $base] ? $bit / [dict get $link_width $base] : $bit}]
  }
  switch -glob $base {
    clk {
      set ok [expr {$north && abs($x - ([$die xMin] + [$die xMax]) / 2) <= $dbu}]
    }
    depth_config {
      set ok $south
      set link 0
    }
    depth_* {
      set ok $south
    }
    warp_* - credit_return {
      set ok $north
    }
    scan_* {
      set ok [expr {$link < 8 ? $north || $south : $north}]
    }
    default {
      set ok $north
    }
  }
  if {$link ne "" && $link < 8} {
    set tile_box [[lindex $tiles $link 2] getBBox]
    set ok [expr {$ok && $x >= [$tile_box xMin] && $x <= [$tile_box xMax]}]
  }
  if {!$ok} {
    lappend misplaced "$name at [um $x] [um [$box yMin]]"
  }
}
check {[llength $misplaced] == 0} "ports on their edges and over their tiles ([llength $misplaced] off[expr {[llength $misplaced] ? ": [lrange $misplaced 0 4]" : ""}])"

# routing layers
check {[$block getMaxRoutingLayer] <= 7} "signal routing up to M7 (layer [$block getMaxRoutingLayer])"
if {[info exists ::env(MAX_ROUTING_LAYER)]} {
  check {$::env(MAX_ROUTING_LAYER) eq "M7"} "flow routes signals up to M7 ($::env(MAX_ROUTING_LAYER))"
}
set high_wires 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high_wires
    }
  }
}
check {$high_wires == 0} "no signal wire above M7 ($high_wires)"

# supply
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  set straps {}
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      dict incr layers $layer
      if {$layer eq "M7"} {
        lappend straps [list [expr {([$shape xMin] + [$shape xMax]) / 2}] [$shape yMin] [$shape yMax]]
      }
    }
  }
  check {[dict exists $layers M8] && [dict exists $layers M9]} "$name meshes on M8 and M9"

  # M7 feed points over each tile, from the tile's own origin
  set patterns {}
  foreach tile $tiles {
    set box [[lindex $tile 2] getBBox]
    set offsets {}
    foreach strap $straps {
      lassign $strap x low high
      if {$x > [$box xMin] && $x < [$box xMax] && $low < [$box yMax] && $high > [$box yMin]} {
        lappend offsets [expr {$x - [$box xMin]}]
      }
    }
    lappend patterns [lsort -integer -unique $offsets]
  }
  set first [lindex $patterns 0]
  check {[llength $first] > 0 && [llength [lsort -unique $patterns]] == 1} \
    "$name M7 straps at the same offsets in every tile ([llength $first] a tile)"
  set widest 0
  foreach a [lrange $first 0 end-1] b [lrange $first 1 end] {
    set widest [expr {max($widest, $b - $a)}]
  }
  check {[um $widest] <= 10.0} "$name M7 straps over the tiles at most 10 um apart ([um $widest] um)"
}
set stray 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] >= 8} {
        incr stray
      }
    }
  }
}
check {$stray == 0} "M8 and M9 carry supply only ($stray other shapes)"

if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
