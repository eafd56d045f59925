# timing gate before detailed routing
# Global routing has stopped already on any overflow. Detailed routing of the
# top takes most of its run, so it starts only with setup within 20 ps and
# hold met at both corners on global-route parasitics.
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 421 [format "after global routing: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < -20 || $hold < 0} {
  utl::error FLW 422 "timing is too far from closure to start detailed routing"
}
