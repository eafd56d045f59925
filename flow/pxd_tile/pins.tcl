proc bus_bits {name first last} {
  set bits {}
  for {set bit $first} {$bit <= $last} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

# Put the inserted pins at 1/8, 3/8, 5/8 and 7/8 (for four) of the list.
proc insert_spread {names inserted} {
  set count [llength $inserted]
  set length [llength $names]
  for {set index [expr {$count - 1}]} {$index >= 0} {incr index -1} {
    set names [linsert $names [expr {(2 * $index + 1) * $length / (2 * $count)}] [lindex $inserted $index]]
  }
  return $names
}

# Spread the pins in order over the tracks of layer between from and to (um),
# west to east or south to north.
proc place_edge_pins {names side layer from to} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set along [expr {$side in {north south} ? [$grid getGridX] : [$grid getGridY]}]
  set tracks {}
  foreach track $along {
    if {$track >= round($from * $dbu) && $track <= round($to * $dbu)} {
      lappend tracks $track
    }
  }
  set usable [llength $tracks]
  set count [llength $names]
  if {$count > $usable} {
    utl::error FLW 921 "$count pins on $usable $layer tracks of the $side edge"
  }

  set index 0
  foreach name $names {
    set slot [expr {$count == 1 ? $usable / 2 : round(double($index) * ($usable - 1) / ($count - 1))}]
    set position [expr {double([lindex $tracks $slot]) / $dbu}]
    switch $side {
      south { set location [list $position 0] }
      north { set location [list $position [expr {double([$die yMax]) / $dbu}]] }
      west { set location [list 0 $position] }
      east { set location [list [expr {double([$die xMax]) / $dbu}] $position] }
    }
    set size [expr {$side in {north south} ? {0.024 0.24} : {0.24 0.024}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr index
  }
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set height [expr {double([[$block getDieArea] yMax]) / $dbu}]
set keep_out 2.0

# depth link on the south edge, quad by quad, with the control pins mid-row
set south {}
for {set lane 0} {$lane < 8} {incr lane} {
  if {$lane == 4} {
    lappend south depth_valid depth_end depth_config depth_ready {*}[bus_bits depth_tag 0 7]
  }
  lappend south {*}[bus_bits depth_coverage [expr {4 * $lane}] [expr {4 * $lane + 3}]]
  lappend south {*}[bus_bits depth_primitive [expr {20 * $lane}] [expr {20 * $lane + 19}]]
  lappend south {*}[bus_bits depth_position [expr {8 * $lane}] [expr {8 * $lane + 7}]]
}
set south [insert_spread $south [bus_bits scan_in 0 3]]
place_edge_pins $south south M5 $keep_out [expr {$width - $keep_out}]

# crossbar on the north edge, with the clock at its centre
set m5 [$block findTrackGrid [[ord::get_db_tech] findLayer M5]]
set centre [lindex [lsort -real -index 1 [lmap track [$m5 getGridX] {list $track [expr {abs($track - $width * $dbu / 2)}]}]] 0 0]
set centre [expr {double($centre) / $dbu}]
place_edge_pins clk north M5 $centre $centre

set north_west [concat [bus_bits xbar_data 0 69] xbar_request [bus_bits xbar_request_core 0 2] rst_n]
set north_west [insert_spread $north_west [bus_bits scan_out 0 1]]
place_edge_pins $north_west north M5 $keep_out [expr {$centre - 0.5}]

set north_east [concat scan_enable xbar_grant xbar_valid xbar_last [bus_bits xbar_data 70 139]]
set north_east [insert_spread $north_east [bus_bits scan_out 2 3]]
place_edge_pins $north_east north M5 [expr {$centre + 0.5}] [expr {$width - $keep_out}]

# ring across the west and east edges at matching heights, so that
# neighbouring tiles join by straight M4 wires
set m4 [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
set ring_pitch [expr {8 * double([lindex $m4 1] - [lindex $m4 0]) / $dbu}]
set ring_in [concat ring_in_valid [bus_bits ring_in_address 0 15] [bus_bits ring_in_data 0 31]]
set ring_out [concat ring_out_valid [bus_bits ring_out_address 0 15] [bus_bits ring_out_data 0 31]]
set west [concat $ring_in [bus_bits tile_id 0 2]]
set ring_bottom [expr {$height / 2 - [llength $west] * $ring_pitch / 2}]
set ring_bottom [expr {double([lindex $m4 [lsearch -integer -sorted -bisect $m4 [expr {round($ring_bottom * $dbu)}]]]) / $dbu}]
place_edge_pins $west west M4 $ring_bottom [expr {$ring_bottom + ([llength $west] - 1) * $ring_pitch}]
place_edge_pins $ring_out east M4 $ring_bottom [expr {$ring_bottom + ([llength $ring_out] - 1) * $ring_pitch}]
