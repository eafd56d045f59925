set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]
set pin_size {0.024 0.2}

proc nearest_track {tracks x} {
  lindex [lsort -real -index 1 [lmap track $tracks {list $track [expr {abs($track - $x)}]}]] 0 0
}

# tile pin reached from a port, through synthesis buffers
proc tile_pin {bterm} {
  set nets [list [$bterm getNet]]
  for {set depth 0} {$depth < 3} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {$master eq "pxd_tile"} {
          return $iterm
        }
        if {[string match BUF* $master] && [$iterm isInputSignal] == ([$bterm getIoType] eq "INPUT")} {
          foreach other [$inst getITerms] {
            if {[$other getSigType] eq "SIGNAL" && $other ne $iterm && [$other getNet] ne "NULL"} {
              lappend next [$other getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  return ""
}

# Ports that meet a tile pin are placed on the die edge straight across from
# it, on the same M5 track, so the link runs as one vertical wire through its
# port buffer.
set placed 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set iterm [tile_pin $bterm]
  if {$iterm eq ""} continue
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set tile_box [[$iterm getInst] getBBox]
  set south [expr {[$box yMin] - [$tile_box yMin] < [$tile_box yMax] - [$box yMax]}]
  set y [expr {$south ? 0 : $die_height}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $y] -pin_size $pin_size -force_to_die_boundary
  incr placed
}
utl::info FLW 201 "$placed ports placed across from their tile pins"

# clock at the north edge centre
set m5_tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX]
set track [nearest_track $m5_tracks [expr {$die_width * $dbu / 2}]]
place_pin -pin_name clk -layer M5 -location [list [expr {double($track) / $dbu}] $die_height] \
  -pin_size $pin_size -force_to_die_boundary

# Reset enters next to the clock, above the arbitration block that holds the
# reset synchronizer. scan_enable reaches the tiles' pins through buffers
# only, so the loop above has placed it already, over tile 7's pin, and this
# constraint leaves it there.
set middle [expr {$die_width / 2}]
set_io_pin_constraint -region [format "top:%.3f-%.3f" [expr {$middle - 20}] [expr {$middle + 20}]] \
  -pin_names {rst_n scan_enable}

# Spine chain c is stitched from the c-th quarter of the spine's flops, west
# to east, so its ports sit above that quarter.
for {set chain 0} {$chain < 4} {incr chain} {
  set port [expr {32 + $chain}]
  set_io_pin_constraint -region [format "top:%.3f-%.3f" \
    [expr {$chain * $die_width / 4}] [expr {($chain + 1) * $die_width / 4}]] \
    -pin_names [list "scan_in\[$port\]" "scan_out\[$port\]"]
}

# warp links above their egress, and each credit return at the end of its
# egress nearer the arbitration block
# The valid and last ports sit beside the credit return, over the egress's
# ungated control registers. Left to the pin placer anywhere above the egress,
# they took their registers along: in run full_signoff_margin four of the
# eight warp_valid registers sat 30 to 35 um from every other ungated register
# of their egress, and the leaf wire to egress 6's reached 68.7 ps of clock
# slew at TT against the 60 ps limit.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "pxd_tile"} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend tiles [list $number $inst]
  }
}
foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry k inst
  set box [$inst getBBox]
  set xlo [expr {[$box xMin] / double($dbu)}]
  set xhi [expr {[$box xMax] / double($dbu)}]

  set credit_x [expr {$xhi < $middle ? $xhi - 1.0 : $xlo + 1.0}]
  set credit_x [expr {double([nearest_track $m5_tracks [expr {$credit_x * $dbu}]]) / $dbu}]
  place_pin -pin_name "credit_return\[$k\]" -layer M5 -location [list $credit_x $die_height] \
    -pin_size $pin_size -force_to_die_boundary
  set inward [expr {$xhi < $middle ? -1.0 : 1.0}]
  foreach name [list "warp_valid\[$k\]" "warp_last\[$k\]"] offset {1.0 2.0} {
    set x [expr {double([nearest_track $m5_tracks [expr {($credit_x + $inward * $offset) * $dbu}]]) / $dbu}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -pin_size $pin_size -force_to_die_boundary
  }

  set names {}
  for {set bit 0} {$bit < 140} {incr bit} {
    lappend names "warp_data\[[expr {$k * 140 + $bit}]\]"
  }
  set_io_pin_constraint -region [format "top:%.3f-%.3f" $xlo $xhi] -pin_names $names
}
