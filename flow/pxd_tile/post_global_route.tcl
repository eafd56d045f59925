# timing gate before detailed routing
# Global routing has already stopped on any overflow. Detailed routing takes
# most of the run, so it starts only within 20 ps of setup closure and with
# hold met at both corners.
set setup [worst_slack -max]
set hold [worst_slack -min]
utl::info FLW 951 [format "after global routing: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < -20 || $hold < 0} {
  utl::error FLW 952 "timing is too far from closure to start detailed routing"
}
