# bump array, centred on the die
set bump_pitch 50.0
set bump_pad 16.0
set die_box [[ord::get_db_block] getDieArea]
set die_dbu [[ord::get_db_block] getDbUnitsPerMicron]
set bump_x {}
set bump_y {}
foreach {axis size} [list x [expr {[$die_box dx] / double($die_dbu)}] y [expr {[$die_box dy] / double($die_dbu)}]] {
  set count [expr {int(($size - $bump_pad) / $bump_pitch) + 1}]
  set first [expr {($size - ($count - 1) * $bump_pitch) / 2}]
  for {set i 0} {$i < $count} {incr i} {
    lappend bump_$axis [expr {$first + $i * $bump_pitch}]
  }
}

# VDD where column and row numbers add up to an even number
proc bump_net {column row} {
  expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}
}
