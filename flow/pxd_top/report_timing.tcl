source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(TIMING_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics
# Extracted ones are read at both corners, before and after the SDC, because
# its port budgets count from the built tree's mean arrival and its loads are
# timed only once the parasitics are read after them.
set spef $::env(RESULTS_DIR)/$stage.spef
proc read_parasitics {spef} {
  if {[file exists $spef]} {
    foreach corner $::env(CORNERS) {
      read_spef -corner $corner $spef
    }
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }
}
read_parasitics $spef
set ::clock_tree_built 1
read_sdc $::env(TIMING_SDC)
read_parasitics $spef

set mode [lindex [split [file tail $::env(TIMING_SDC)] .] 1]
foreach corner $::env(CORNERS) {
  utl::report [format "%s %s at %s: setup %.1f ps (TNS %.1f ps), hold %.1f ps (TNS %.1f ps)" $stage $mode $corner \
    [worst_slack -max -scene $corner] [total_negative_slack -max -scene $corner] \
    [worst_slack -min -scene $corner] [total_negative_slack -min -scene $corner]]
}
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay max -scenes slow -fields {slew cap fanout} -digits 1
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -scenes slow -group_path_count 5 -endpoint_path_count 1 -format end
report_clock_skew
report_clock_skew -include_internal_latency
