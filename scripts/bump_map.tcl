# bump array and hardened block outlines of the top, in um
read_db $::env(BUMP_DB)
source [file dirname [info script]]/../flow/pxd_top/bumps.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

set file [open $::env(BUMP_FILE) w]
puts $file "kind,name,net,x_um,y_um,x_high_um,y_high_um"
set half [expr {$bump_pad / 2}]
for {set column 0} {$column < [llength $bump_x]} {incr column} {
  for {set row 0} {$row < [llength $bump_y]} {incr row} {
    set x [lindex $bump_x $column]
    set y [lindex $bump_y $row]
    puts $file [format "bump,c%dr%d,%s,%.3f,%.3f,%.3f,%.3f" $column $row [bump_net $column $row] \
      [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]
  }
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $file [format "block,%s,%s,%.3f,%.3f,%.3f,%.3f" [$inst getName] [[$inst getMaster] getName] \
      [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
  }
}
set die [$block getDieArea]
puts $file [format "die,%s,,0,0,%.3f,%.3f" [$block getName] [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
close $file
utl::info FLW 311 "[expr {[llength $bump_x] * [llength $bump_y]}] bumps written to $::env(BUMP_FILE)"
