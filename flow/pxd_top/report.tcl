source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REPORT_STAGE).odb $::env(REPORT_STAGE).sdc
estimate_parasitics -placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# own cells
set cells 0
set taps 0
set buffers 0
set slvt 0
set spine_area 0.0
set spine_ylo ""
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set top [expr {[[$inst getBBox] yMax] / double($dbu)}]
    if {$spine_ylo eq "" || $top > $spine_ylo} {
      set spine_ylo $top
    }
    continue
  }
  set name [$master getName]
  if {[string match TAPCELL* $name]} {
    incr taps
    continue
  }
  incr cells
  if {[string match BUF* $name] || [string match INVx* $name]} {
    incr buffers
  }
  if {[string match *_SL $name]} {
    incr slvt
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
  if {[[$inst getBBox] yMin] / double($dbu) >= $spine_ylo} {
    set spine_area [expr {$spine_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set spine_rows 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] / double($dbu) >= $spine_ylo} {
    set spine_rows [expr {$spine_rows + [$box dx] * [$box dy] / double($dbu * $dbu)}]
  }
}
utl::report [format "cells %d (taps %d aside), buffers and inverters %d, SLVT %.1f%%" \
  $cells $taps $buffers [expr {100.0 * $slvt / $cells}]]
utl::report [format "spine rows above y %.2f um: %.0f um2 of cells in %.0f um2, utilization %.1f%%" \
  $spine_ylo $spine_area $spine_rows [expr {100.0 * $spine_area / $spine_rows}]]

# timing
report_tns -max
report_wns -max
report_worst_slack -max
report_tns -min
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 20 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -format end
