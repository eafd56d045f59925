read_db $::env(SOURCES_DB)
source $::env(PXD_ROOT)/flow/pxd_top/bumps.tcl
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

# M9 strap centres of each supply
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia] && [[$shape getTechLayer] getName] eq "M9"} {
        lappend straps($net) [expr {([$shape xMin] + [$shape xMax]) / 2 / $dbu}]
      }
    }
  }
  set straps($net) [lsort -real -unique $straps($net)]
  set points($net) {}
}

# A bump feeds its own net's straps that run under its pad, at three points
# along each, as the pad's contact is spread over its width.
set half [expr {$bump_pad / 2}]
for {set column 0} {$column < [llength $bump_x]} {incr column} {
  for {set row 0} {$row < [llength $bump_y]} {incr row} {
    set net [bump_net $column $row]
    set x [lindex $bump_x $column]
    set y [lindex $bump_y $row]
    set found 0
    foreach strap $straps($net) {
      if {abs($strap - $x) <= $half - 0.8} {
        foreach dy [list [expr {-$half + 2}] 0 [expr {$half - 2}]] {
          lappend points($net) [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
        }
        incr found
      }
    }
    if {!$found} {
      utl::error FLW 301 "no $net strap under the bump at $x $y"
    }
  }
}

set file [open $::env(SOURCES_FILE) w]
foreach net {VDD VSS} {
  puts $file "sources.$net = \[\n  [join $points($net) ",\n  "],\n\]"
}
close $file
utl::info FLW 302 "[llength $points(VDD)] VDD and [llength $points(VSS)] VSS source points in $::env(SOURCES_FILE)"
