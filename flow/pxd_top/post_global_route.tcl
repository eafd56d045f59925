# timing gate before detailed routing
# Global routing has stopped already on any overflow. Detailed routing of the
# top takes most of its run, so it starts only with setup within 20 ps on
# global-route parasitics. A few hold misses that repair could not mend here
# are left to the ECO, which inserts its buffers on extracted parasitics.
set setup [worst_slack -max]
set hold [worst_slack -min]
set hold_endpoints [llength [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
utl::info FLW 421 [format "after global routing: setup %.1f ps, hold %.1f ps on %d endpoints" $setup $hold $hold_endpoints]
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end
report_checks -path_delay min -format full_clock_expanded
if {$setup < -20 || $hold < -100 || $hold_endpoints > 50} {
  write_db $::env(RESULTS_DIR)/5_1_grt-failed.odb
  utl::error FLW 422 "timing is too far from closure to start detailed routing"
}
