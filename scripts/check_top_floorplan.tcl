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
  check {$spine >= 46.0 && $spine <= 50.0} "spine above $name 46 to 50 um deep ($spine um)"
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

# Routed wires are read through the decoder, because dbWire has no shape
# list in Tcl. A via counts on the layer that it lands on.
set high_wires 0
set decoder [odb::dbWireDecoder]
set layer_steps [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op in $layer_steps && [[$decoder getLayer] getRoutingLevel] > 7} {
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

# scan
source [file join [file dirname [info script]] scan_trace.tcl]

set spine_flops {}
set gates {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend spine_flops $inst
  } elseif {[regexp {^ICG} [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}

set enabled [dict create flop 0 gate 0 tile 0]
set reached [dict create]
foreach entry [scan_loads [[$block findBTerm scan_enable] getNet] SE 0] {
  lassign $entry kind target inversions
  if {$kind eq "tile"} {
    set target [$target getInst]
  }
  if {$inversions == 0 && ![dict exists $reached $target]} {
    dict set reached $target 1
    dict incr enabled $kind
  }
}
set unreached {}
foreach inst [concat $spine_flops $gates [lmap tile $tiles {lindex $tile 2}]] {
  if {![dict exists $reached $inst]} {
    lappend unreached [$inst getName]
  }
}
check {[llength $unreached] == 0 && [llength $spine_flops] > 0} [format \
  "scan_enable reaches %d of %d scan flop SE pins, %d of %d clock gate SE pins and %d of %d tiles through buffers only%s" \
  [dict get $enabled flop] [llength $spine_flops] [dict get $enabled gate] [llength $gates] \
  [dict get $enabled tile] [llength $tiles] [expr {[llength $unreached] ? " (missing [join [lrange $unreached 0 4] {, }])" : ""}]]

# Follows a chain from its scan input to the scan output that it reaches and
# returns {end flops crossed inversions}, where end is empty when the chain
# splits or stops before a scan output.
proc follow_chain {scan_in} {
  set flops {}
  set crossed {}
  set inversions 0
  set loads [scan_loads [$scan_in getNet] SI 0]
  while {[llength $loads] == 1} {
    lassign [lindex $loads 0] kind target inversions through
    lappend crossed {*}$through
    if {$kind eq "port"} {
      return [list [$target getName] $flops $crossed $inversions]
    }
    if {$kind ne "flop" || $target in $flops} {
      break
    }
    lappend flops $target
    incr inversions
    set output [[$target findITerm QN] getNet]
    if {$output eq "NULL"} {
      break
    }
    set loads [scan_loads $output SI $inversions]
  }
  return [list "" $flops $crossed $inversions]
}

# spine chains
set tile_pins [lmap mterm [[[lindex $tiles 0 2] getMaster] getMTerms] {$mterm getName}]
set tile_chains [llength [lsearch -all -glob $tile_pins {scan_in\[*}]]
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
set inputs [llength [lsearch -all -regexp $ports {^scan_in\[\d+\]$}]]
set outputs [llength [lsearch -all -regexp $ports {^scan_out\[\d+\]$}]]
check {$tile_chains == 4 && $inputs == 36 && $outputs == 36} "36 chains, 4 in each tile and 4 in the spine ($inputs scan inputs, $outputs scan outputs, $tile_chains a tile)"
set spine_first [expr {[llength $tiles] * $tile_chains}]

set first_stage [lsearch -inline -glob [lmap inst $spine_flops {$inst getName}] u_reset_sync/first_stage*]
set chain_of [dict create]
set chain_ends {}
for {set chain $spine_first} {$chain < $spine_first + 4} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  lassign [follow_chain $scan_in] end flops crossed inversions
  set repeated 0
  foreach flop $flops {
    if {[dict exists $chain_of $flop]} {
      incr repeated
    }
    dict set chain_of $flop $chain
  }
  set last [expr {[llength $flops] ? [[lindex $flops end] getName] : "none"}]
  lappend chain_ends $last
  set wrong {}
  if {$end ne "scan_out\[$chain\]"} {
    lappend wrong "reaches [expr {$end eq "" ? "no scan output" : $end}]"
  }
  if {[llength $crossed]} {
    lappend wrong "passes [join $crossed {, }]"
  }
  if {$repeated} {
    lappend wrong "$repeated flops already on a chain"
  }
  check {[llength $wrong] == 0 && [llength $flops] > 0} \
    "spine chain from scan_in\[$chain\] to scan_out\[$chain\] ([llength $flops] flops, $inversions inversions, last $last[expr {[llength $wrong] ? ", [join $wrong {, }]" : ""}])"
}
check {[dict size $chain_of] == [llength $spine_flops]} "every spine scan flop on exactly one chain ([dict size $chain_of] of [llength $spine_flops])"
set ending [lsearch -exact $chain_ends $first_stage]
check {$first_stage ne "" && $ending < 0} "no spine chain ends on the synchronizer's first stage ([expr {$first_stage eq "" ? "u_reset_sync/first_stage not found" : $first_stage}][expr {$ending < 0 ? "" : " ends chain [expr {$spine_first + $ending}]"}])"

# tile chains
foreach tile $tiles {
  lassign $tile name x inst
  set index [string range $name [string length u_tile_] end]
  set wrong {}
  for {set bit 0} {$bit < $tile_chains} {incr bit} {
    set chain [expr {$index * $tile_chains + $bit}]
    lassign [follow_chain [$block findBTerm "scan_in\[$chain\]"]] end flops crossed inversions
    if {$end ne "scan_out\[$chain\]" || [llength $flops] || $crossed ne [list "$name/scan_in\[$bit\]"] || $inversions} {
      lappend wrong "scan_in\[$chain\] reaches [expr {$end eq "" ? "no scan output" : $end}] through [expr {[llength $crossed] ? [join $crossed {, }] : "no tile"}], [llength $flops] flops, $inversions inversions"
    }
  }
  set first [expr {$index * $tile_chains}]
  set last [expr {$first + $tile_chains - 1}]
  check {[llength $wrong] == 0} "$name chains from scan_in\[$first:$last\] to scan_out\[$first:$last\] through buffers only[expr {[llength $wrong] ? " ([join $wrong {; }])" : ""}]"
}

if {$failures} {
  puts "check_top_floorplan: $failures failed"
  exit 1
}
puts "check_top_floorplan: all passed"
