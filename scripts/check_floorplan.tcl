# targets
set utilization_target 52.0
set utilization_tolerance 3.0
set aspect_target 1.6
set aspect_tolerance 0.1
set band_share 0.3333
set band_share_tolerance 0.005
set chain_count 4
set routing_layers {M2 M6}
set pin_rules {
  {depth_*        south M5}
  {scan_in*       south M5}
  {xbar_*         north M5}
  {clk            north M5}
  {rst_n          north M5}
  {scan_enable    north M5}
  {scan_out*      north M5}
  {ring_in_*      west  M4}
  {tile_id*       west  M4}
  {ring_out_*     east  M4}
}

set failures 0
proc result {name passed detail} {
  global failures
  puts [format "%-4s %-22s %s" [expr {$passed ? "ok" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr failures
  }
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
proc microns {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
puts "checking $::env(CHECK_DB) against $::env(DESIGN_CONFIG)"

# outline against the flow's settings
set die_setting [lmap value $::env(DIE_AREA) {expr {round($value * $dbu)}}]
set core_setting [lmap value $::env(CORE_AREA) {expr {round($value * $dbu)}}]
set die_actual [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set core_actual [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
result die_area [expr {$die_setting eq $die_actual}] "setting {$::env(DIE_AREA)}, database {[lmap value $die_actual {microns $value}]}"
result core_area [expr {$core_setting eq $core_actual}] "setting {$::env(CORE_AREA)}, database {[lmap value $core_actual {microns $value}]}"

set width [microns [expr {[lindex $core_setting 2] - [lindex $core_setting 0]}]]
set height [microns [expr {[lindex $core_setting 3] - [lindex $core_setting 1]}]]
set aspect [expr {$height / $width}]
result aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] [format "core %.2f x %.2f um, height/width %.3f (target %.1f +- %.1f)" $width $height $aspect $aspect_target $aspect_tolerance]

# utilization of the set core by placed cells
set cell_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$inst isPlaced]} {
    incr unplaced
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100.0 * $cell_area / ($width * $height)}]
result utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] [format "%.1f%% of the core (%.0f um2 of cells; target %.0f%% +- %.0f)" $utilization $cell_area $utilization_target $utilization_tolerance]
result placed [expr {$unplaced == 0}] "$unplaced of [llength [$block getInsts]] instances unplaced"

# pin sides and layers
set wrong {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set rule {}
  foreach candidate $pin_rules {
    if {[string match [lindex $candidate 0] $name]} {
      set rule $candidate
      break
    }
  }
  if {$rule eq ""} {
    lappend wrong "$name has no rule"
    continue
  }
  lassign $rule pattern side layer
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend wrong "$name has [llength $pins] pins"
    continue
  }
  foreach box [[lindex $pins 0] getBoxes] {
    set found {}
    if {[$box yMin] == [$die yMin]} { lappend found south }
    if {[$box yMax] == [$die yMax]} { lappend found north }
    if {[$box xMin] == [$die xMin]} { lappend found west }
    if {[$box xMax] == [$die xMax]} { lappend found east }
    set found_layer [[$box getTechLayer] getName]
    if {$found ne $side || $found_layer ne $layer} {
      lappend wrong "$name on {$found} $found_layer, not $side $layer"
    }
  }
}
set clk_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set clk_offset [microns [expr {abs(([$clk_box xMin] + [$clk_box xMax]) / 2 - ([$die xMin] + [$die xMax]) / 2)}]]
if {$clk_offset > 0.5} {
  lappend wrong "clk lies $clk_offset um from the north edge's centre"
}
result pins [expr {![llength $wrong]}] [expr {[llength $wrong] ? [join [lrange $wrong 0 9] "; "] : "[llength [$block getBTerms]] ports on their sides and layers, clk $clk_offset um from centre"}]

# M6 bands
set m6 [$tech findLayer M6]
set tracks [[$block findTrackGrid $m6] getGridY]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m6} {
    lappend bands [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]]
  }
}
set reserved 0
foreach track $tracks {
  foreach band $bands {
    if {$track > [lindex $band 0] && $track < [lindex $band 1]} {
      incr reserved
      break
    }
  }
}
set share [expr {double($reserved) / [llength $tracks]}]
set narrow 0
foreach band $bands {
  if {[lindex $band 2] > [$die xMin] || [lindex $band 3] < [$die xMax]} {
    incr narrow
  }
}
set crossing 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [$wire getTechLayer] ne $m6} {
        continue
      }
      foreach band $bands {
        if {[$wire yMin] < [lindex $band 1] && [$wire yMax] > [lindex $band 0]} {
          incr crossing
        }
      }
    }
  }
}
result m6_bands [expr {abs($share - $band_share) <= $band_share_tolerance && $narrow == 0 && $crossing == 0 && [llength $bands] > 0}] \
  [format "%d bands hold %d of %d M6 tracks (%.2f%%), %d short of the die, %d supply shapes in them" [llength $bands] $reserved [llength $tracks] [expr {100 * $share}] $narrow $crossing]

# routing layers
set settings [list $::env(MIN_ROUTING_LAYER) $::env(MAX_ROUTING_LAYER)]
set top_level [[$tech findLayer [lindex $routing_layers 1]] getRoutingLevel]
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
  # routed wires are read through the decoder, since dbWire has no shape
  # list in Tcl
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$op in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]
          && [[$decoder getLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        incr above
      }
    }
  }
}
result routing_layers [expr {$settings eq $routing_layers && $above == 0}] "settings [join $settings -], $above shapes above [lindex $routing_layers 1]"

# scan
source [file join [file dirname [info script]] scan_trace.tcl]

set flops {}
set plain {}
foreach inst [$block getInsts] {
  if {[is_scan_flop $inst]} {
    lappend flops $inst
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
result scan_flops [expr {![llength $plain] && [llength $flops]}] "[llength $flops] scan flops, [llength $plain] other flops or latches [lrange $plain 0 4]"

set enabled 0
foreach entry [scan_loads [[$block findBTerm scan_enable] getNet] SE 0] {
  lassign $entry kind target inversions
  if {$kind eq "flop" && $inversions % 2 == 0} {
    incr enabled
  }
}
result scan_enable [expr {$enabled == [llength $flops]}] "$enabled of [llength $flops] SE pins driven from scan_enable through buffers only"

set on_chain [dict create]
set lengths {}
set broken {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set loads [scan_loads [$scan_in getNet] SI 0]
  set length 0
  while 1 {
    if {[llength $loads] != 1} {
      lappend broken "chain $chain has [llength $loads] successors after $length flops"
      break
    }
    lassign [lindex $loads 0] kind target inversions
    if {$kind eq "port"} {
      if {[$target getName] ne "scan_out\[$chain\]"} {
        lappend broken "chain $chain ends at [$target getName]"
      }
      break
    }
    if {[dict exists $on_chain $target]} {
      lappend broken "chain $chain meets [$target getName] a second time"
      break
    }
    dict set on_chain $target $chain
    incr length
    set loads [scan_loads [[$target findITerm QN] getNet] SI [expr {$inversions + 1}]]
  }
  lappend lengths $length
  puts [format "chain %d: %d flops, %d inversions from scan_in to scan_out" $chain $length $inversions]
}
set missing [expr {[llength $flops] - [dict size $on_chain]}]
result scan_chains [expr {![llength $broken] && $missing == 0}] [expr {[llength $broken] ? [join $broken "; "] : "lengths [join $lengths {, }], $missing flops on no chain"}]

if {$failures} {
  puts "check_floorplan: $failures failed"
  exit 1
}
puts "check_floorplan: passed"
