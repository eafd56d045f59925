define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(REPORT_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[string index [file tail $::env(REPORT_DB)] 0] >= 4} {
  set ::clock_tree_built 1
}
read_sdc $::env(REPORT_SDC)
estimate_parasitics -placement

# setup at the slow corner
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end -digits 1
report_checks -path_delay max -scenes slow -group_path_count 3 -fields {fanout capacitance slew} -digits 1

# hold at the fast corner
report_worst_slack -min -digits 1
report_tns -min -digits 1
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 -format end -digits 1

# cells
set total 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set cell [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
    continue
  }
  incr total
  if {[string match *_SL $cell]} {
    incr slvt
  }
}
puts [format "cells %d, SLVT %d (%.1f%%)" $total $slvt [expr {100.0 * $slvt / $total}]]
