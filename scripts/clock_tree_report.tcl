# The top's clock tree at one corner, on its final netlist and sign-off's
# extraction: the insertion delay to each tile clock pin, and to the tile's
# registers behind it by the tile view's own clock-tree path; the mean,
# earliest and latest arrival at each spine group's registers (the registers
# behind one branch buffer of flow/pxd_top/clock_tree.tcl); the spread of
# all register arrivals; and the clock network's power. Run by
# scripts/clock_slew_check.sh:
#   TREE_LIBS     Liberty files of the corner
#   TREE_BLOCK    the tile's view of the corner
#   TREE_NETLIST  the top's final netlist
#   TREE_SPEF     sign-off's extraction at the corner
#   TREE_SDC      constraints/pxd_top.func.sdc
#   TREE_CORNER   name of the corner, for the report

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_tree_report: $name is not set"
    exit 1
  }
  return $::env($name)
}
foreach library [need TREE_LIBS] {
  read_liberty $library
}
read_liberty [need TREE_BLOCK]
read_verilog [need TREE_NETLIST]
link_design pxd_top
read_spef [need TREE_SPEF]
set ::clock_tree_built 1
read_sdc [need TREE_SDC]
set_propagated_clock [all_clocks]
set corner [need TREE_CORNER]

# the tile's own clock-tree path, the mean of its shortest and longest
set file [open [need TREE_BLOCK]]
set text [read $file]
close $file
set paths {}
foreach kind {min_clock_tree_path max_clock_tree_path} {
  set pattern [string map [list KIND $kind] {timing_type : KIND;\s*cell_rise\(scalar\) .\s*values\("([0-9.]+)"\)}]
  if {![regexp $pattern $text -> value]} {
    puts stderr "clock_tree_report: no $kind in [need TREE_BLOCK]"
    exit 1
  }
  lappend paths $value
}
set tile_tree [expr {([lindex $paths 0] + [lindex $paths 1]) / 2.0}]

proc arrival {pin} {
  set value [get_property $pin arrival_max_rise]
  if {$value eq "" || ![string is double -strict $value]} {
    puts stderr "clock_tree_report: no arrival at [get_full_name $pin]"
    exit 1
  }
  return $value
}

# tile pins
set tiles [get_pins u_tile_*/clk]
if {[llength $tiles] != 8} {
  puts stderr "clock_tree_report: expected 8 tile clock pins, found [llength $tiles]"
  exit 1
}
set tile_arrivals {}
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $tiles] {
  set value [arrival $pin]
  lappend tile_arrivals $value
  puts [format "%s tile %-14s pin %7.1f ps, registers %7.1f ps (tile tree %.1f ps)" \
    $corner [get_full_name $pin] $value [expr {$value + $tile_tree}] $tile_tree]
}

# the branch buffer a register hangs from: the first buffer named
# clock_(column|spine|gate|single)_N_buffer on the way back to the root
proc branch_of {pin} {
  set current $pin
  for {set depth 0} {$depth < 40} {incr depth} {
    set net [get_nets -quiet -of_objects $current]
    if {$net eq ""} {
      return none
    }
    set driver ""
    foreach candidate [get_pins -quiet -of_objects $net] {
      if {[sta::pin_direction $candidate] eq "output"} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return port
    }
    set instance [get_full_name [$driver instance]]
    if {[regexp {^(clock_(column|spine|gate|single)_\d+)_buffer$} $instance -> branch]} {
      return $branch
    }
    # on through the driving cell's clock input
    set inputs [get_pins -quiet "$instance/A"]
    if {$inputs eq ""} {
      set inputs [get_pins -quiet "$instance/CLK"]
    }
    if {$inputs eq ""} {
      return none
    }
    set current [lindex $inputs 0]
  }
  return none
}

set groups [dict create]
set all {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  if {[string match u_tile_* $name]} continue
  set value [arrival $pin]
  lappend all $value
  dict lappend groups [branch_of $pin] $value
}
set unassigned 0
foreach key {none port} {
  if {[dict exists $groups $key]} {
    incr unassigned [llength [dict get $groups $key]]
  }
}
if {$unassigned} {
  puts stderr "clock_tree_report: $unassigned register clock pins hang from no branch buffer"
  exit 1
}
dict for {branch values} [lsort -stride 2 -dictionary $groups] {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%s group %-18s %4d registers, mean %7.1f ps, earliest %7.1f ps, latest %7.1f ps" \
    $corner $branch [llength $values] $mean [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set tile_registers [lmap value $tile_arrivals {expr {$value + $tile_tree}}]
set everything [concat $all $tile_registers]
puts [format "%s spread: top registers %.1f to %.1f ps (%.1f ps), tile registers %.1f to %.1f ps, all %.1f ps" \
  $corner [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all] \
  [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] \
  [tcl::mathfunc::min {*}$tile_registers] [tcl::mathfunc::max {*}$tile_registers] \
  [expr {[tcl::mathfunc::max {*}$everything] - [tcl::mathfunc::min {*}$everything]}]]

# clock network power at the clock's own activity
sta::redirect_string_begin
report_power
set report [sta::redirect_string_end]
if {![regexp -line {^Clock\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $report -> internal switching leakage total]} {
  puts stderr "clock_tree_report: no Clock row in report_power:\n$report"
  exit 1
}
puts [format "%s clock network power %.3f mW (internal %.3f, switching %.3f, leakage %.4f mW), top cells only" \
  $corner [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts "clock_tree_report: done"
