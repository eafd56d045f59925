# Figures of one level at one corner, timed on its final netlist and
# sign-off's extraction, for scripts/view_check.py to compare with the
# timing view written for that corner. Run by make view-check:
#   VIEW_LIBS     Liberty files of the corner
#   VIEW_BLOCKS   at the top, the tile's view of the corner; its _min twin
#                 is read for min analysis, as the view's writer does
#   VIEW_NETLIST  final netlist
#   VIEW_SPEF     sign-off's extraction at the corner
#   VIEW_SDC      the constraints the view was written from (port_drivers 0)
#   VIEW_OUT      CSV written
#
# The view is written by write_timing_model, which sets the SDC's port
# delays, port loads, derates and clock source latency aside while it
# times. The same is done here, and the clock's uncertainty is set to 0
# (it is the integrating level's own). Every input and output then carries
# a delay of 0 against clk, so that:
#   setup constraint = period - worst setup slack through the input
#   hold constraint  = - worst hold slack through the input
#   clock to output  = period - worst setup slack (max),
#                      worst hold slack (min), at the SDC's load
# and each register clock pin's arrival is written, for the clock-tree path.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "view_figures: $name is not set"
    exit 1
  }
  return $::env($name)
}

foreach library [need VIEW_LIBS] {
  read_liberty $library
}
if {[info exists ::env(VIEW_BLOCKS)]} {
  foreach library $::env(VIEW_BLOCKS) {
    set twin [file rootname $library]_min.lib
    if {![file exists $twin]} {
      puts stderr "view_figures: $library has no twin $twin"
      exit 1
    }
    read_liberty -max $library
    read_liberty -min $twin
  }
}
read_verilog [need VIEW_NETLIST]
set netlist [need VIEW_NETLIST]
# the final netlist is named 6_final.v; its module is the level's name
set module ""
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
    set module $name
  }
}
close $source
link_design $module
read_spef [need VIEW_SPEF]

# port delays are set aside as the view's writer does; the SDC's load
# stays, since the view's tables are read at it
set ::clock_tree_built 1
set port_drivers 0
rename set_input_delay view_set_input_delay
rename set_output_delay view_set_output_delay
proc set_input_delay {args} {}
proc set_output_delay {args} {}
read_sdc [need VIEW_SDC]
rename set_input_delay {}
rename set_output_delay {}
rename view_set_input_delay set_input_delay
rename view_set_output_delay set_output_delay

foreach early_late {-early -late} {
  foreach kind {-cell_delay -net_delay -cell_check} {
    set_timing_derate $early_late $kind 1.0
  }
}
set clock [get_clocks clk]
set_clock_latency -source 0 $clock
set_clock_uncertainty -setup 0 $clock
set_clock_uncertainty -hold 0 $clock
set period [get_property $clock period]
# both SDCs create clk with its default waveform, falling at half the period
set fall_edge [expr {$period / 2.0}]

set out [open [need VIEW_OUT] w]
puts $out "kind,pin,edge,min_max,value,cell"

# each output's load (the SDC's) and its driver's load limit less the
# net's own capacitance
foreach port [all_outputs] {
  set name [get_full_name $port]
  sta::redirect_string_begin
  report_check_types -max_capacitance -net [get_nets $name] -verbose
  set report [sta::redirect_string_end]
  if {![regexp {max capacitance\s+(-?[0-9.]+)} $report -> limit]
      || ![regexp {\n\s*capacitance\s+(-?[0-9.]+)} $report -> total]} {
    puts stderr "view_figures: no capacitance check on $name:\n$report"
    exit 1
  }
  set load [expr {[sta::port_ext_pin_cap $port max] * 1e15}]
  puts $out "load,$name,,,[format %.4f $load],"
  puts $out "limit,$name,,,[format %.4f [expr {$limit - ($total - $load)}]],"
}

set inputs [list]
foreach port [all_inputs] {
  if {[get_full_name $port] ne "clk"} {
    lappend inputs $port
  }
}
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

# worst slack through a port, or "none" where no timed path passes
proc slack {port property} {
  set value [get_property $port $property]
  if {$value eq "" || ![string is double -strict $value]} {
    puts stderr "view_figures: no $property at [get_full_name $port] ($value)"
    exit 1
  }
  if {abs($value) > 1e20} {
    return none
  }
  return $value
}
proc figure {expression slack} {
  if {$slack eq "none"} {
    return none
  }
  return [format %.5f [expr [string map [list S $slack] $expression]]]
}

# an input held by case analysis (scan_enable in func) is timed nowhere
foreach port $inputs {
  set name [get_full_name $port]
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    foreach edge {rise fall} {
      puts $out "setup,$name,$edge,max,none,constant"
      puts $out "hold,$name,$edge,min,none,constant"
    }
    continue
  }
  foreach edge {rise fall} {
    puts $out "setup,$name,$edge,max,[figure "$period - S" [slack $port slack_max_$edge]],"
    puts $out "hold,$name,$edge,min,[figure "-(S)" [slack $port slack_min_$edge]],"
  }
}
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    puts $out "c2o,$name,$edge,max,[figure "$period - S" [slack $port slack_max_$edge]],"
    puts $out "c2o,$name,$edge,min,[figure "S" [slack $port slack_min_$edge]],"
  }
}

# register clock pins: arrival of the clock's rising edge (rise at the pin)
# and falling edge (fall at the pin), each less its edge's time
set clock_pins [all_registers -clock_pins]
if {[llength $clock_pins] == 0} {
  puts stderr "view_figures: no register clock pins"
  exit 1
}
foreach pin $clock_pins {
  set name [get_full_name $pin]
  set cell [get_property [get_cells -of_objects $pin] ref_name]
  foreach edge {rise fall} offset [list 0 $fall_edge] {
    foreach min_max {max min} {
      set arrival [get_property $pin arrival_${min_max}_$edge]
      if {$arrival eq "" || ![string is double -strict $arrival] || abs($arrival) > 1e20} {
        puts stderr "view_figures: no $min_max $edge arrival at $name ($arrival)"
        exit 1
      }
      puts $out "clock_pin,$name,$edge,$min_max,[format %.5f [expr {$arrival - $offset}]],$cell"
    }
  }
}
close $out
puts "view_figures: [llength $inputs] inputs, [llength [all_outputs]] outputs, [llength $clock_pins] register clock pins"
