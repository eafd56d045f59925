# Slew census of a top database before detailed routing (make top-slew-census).
# It reads CENSUS_STAGE (4_cts or 5_1_grt) with the flow's corners, estimates
# parasitics from placement or from global routing, and prints how many input
# pins lie over 224 ps (the routing stage's repair target with its 30%
# margin), over 280 ps and over the 320 ps limit, and the clock pins with the
# most slew. It measures and judges nothing: sign-off reads the routed top.
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(CENSUS_STAGE)
load_design $stage.odb $stage.sdc
if {$stage eq "5_1_grt"} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set counts [dict create 224 0 280 0 320 0]
set pins 0
set worst 0.0
set worst_pin ""
foreach pin [get_pins -hierarchical *] {
  if {[get_property $pin direction] ne "input"} continue
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  incr pins
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
  foreach bound [dict keys $counts] {
    if {$slew > $bound} {
      dict incr counts $bound
    }
  }
}
if {!$pins} {
  utl::error FLW 451 "no input pin has a slew"
}
utl::info FLW 452 [format "%s: %d input pins, %d over 224 ps, %d over 280 ps, %d over 320 ps, worst %.1f ps at %s" \
  $stage $pins [dict get $counts 224] [dict get $counts 280] [dict get $counts 320] $worst $worst_pin]
set clock_pins {}
foreach pin [get_pins -hierarchical */CLK] {
  lappend clock_pins [list [get_property $pin slew_max] [get_full_name $pin]]
}
foreach entry [lrange [lsort -real -decreasing -index 0 $clock_pins] 0 4] {
  utl::info FLW 453 [format "clock pin %.1f ps at %s" {*}$entry]
}
