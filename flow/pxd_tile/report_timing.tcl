define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set stage [string index [file tail $::env(REPORT_DB)] 0]

# parasitics of the stage
# They are read before the SDC, whose port budgets count from the tree's mean
# arrival, and again after it, because its loads are timed only then.
# The clock tree is estimated on M5, as the tree step built it.
set spef [file rootname $::env(REPORT_DB)].spef
proc load_parasitics {} {
  global stage spef
  if {$stage >= 6 && [file exists $spef]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}

load_parasitics
if {$stage >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
load_parasitics

# setup at the slow corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# hold at both corners
foreach corner $::env(CORNERS) {
  set worst [get_property [lindex [find_timing_paths -path_delay min -corner $corner] 0] slack]
  set failing [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
  puts [format "hold at %s: worst %.1f ps, %d failing endpoints" $corner $worst $failing]
}
report_tns -min -digits 1
report_checks -path_delay min -corner fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# slew and capacitance limits
puts "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"

# clock tree
report_clock_skew -digits 1
report_clock_min_period

# cells
set total 0
set slvt 0
set area 0.0
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  incr total
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[string match *_SL $cell]} {
    incr slvt
  }
  if {[regexp {^(HB|BUF)} $cell]} {
    dict incr counts [regsub {_ASAP7.*} $cell {}]
  }
}
puts [format "cells %d, SLVT %d (%.1f%%), cell area %.0f um2" $total $slvt [expr {100.0 * $slvt / $total}] $area]
puts "buffers and delay cells: $counts"
