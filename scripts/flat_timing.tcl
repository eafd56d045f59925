# inputs from make top-flat-timing
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)

foreach library $::env(FLAT_LIBS) {
  read_liberty $library
}
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pxd_top

set tiles {}
foreach cell [get_cells *] {
  if {[get_property $cell ref_name] eq "pxd_tile"} {
    lappend tiles [get_full_name $cell]
  }
}
set tiles [lsort $tiles]
if {[llength $tiles] != 8} {
  puts "FAIL: expected 8 tile instances, found [llength $tiles]"
  exit 1
}

# parasitics
# The SDC is read between two reads of the parasitics, because its port
# budgets count from the built tree's mean arrival, and the loads that it
# sets are timed only once the parasitics are read after them.
proc read_parasitics {tiles} {
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}
read_parasitics $tiles
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
read_parasitics $tiles

# Sign-off takes the mean arrival at the top's own registers. Here the tiles'
# registers are in the mean as well, which moves the port budgets by the
# difference between the two means.
puts [format "flat %s %s: mean clock arrival %.1f ps" $mode $corner [mean_clock_arrival clk]]

proc registers_of {tile} {
  set found {}
  foreach cell [all_registers -cells] {
    if {[string match $tile/* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

proc worst {label args} {
  set paths [find_timing_paths {*}$args -sort_by_slack -group_path_count 1 -endpoint_path_count 1]
  if {![llength $paths]} {
    puts [format "  %-34s no path" $label]
    return ""
  }
  set path [lindex $paths 0]
  set slack [get_property $path slack]
  puts [format "  %-34s %8.1f ps  %s -> %s" $label $slack \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  return $slack
}

set boundary {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin direction] ne "internal" && ![string match */clk [get_full_name $pin]]} {
      lappend boundary $pin
    }
  }
}

set failed 0
foreach {check side} {setup max hold min} {
  puts "$check, $mode at $corner"
  set slacks [list [worst "whole design" -path_delay $side]]
  lappend slacks [worst "across the tile boundary" -path_delay $side -through $boundary]
  foreach tile $tiles {
    set registers [registers_of $tile]
    lappend slacks [worst "inside $tile" -path_delay $side -from $registers -to $registers]
  }
  foreach slack $slacks {
    if {$slack ne "" && $slack < 0} {
      set failed 1
    }
  }
  report_tns -[expr {$side eq "max" ? "max" : "min"}]
  report_checks -path_delay $side -through $boundary -fields {slew cap} -digits 1
}

report_clock_skew
if {$failed} {
  puts "FAIL: flat $mode at $corner has negative slack"
  exit 1
}
puts "PASS: flat $mode at $corner"
