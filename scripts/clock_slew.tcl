# Slew at every pin of one level's clock network, at one corner and in one
# mode, on its final netlist and sign-off's extraction, for
# scripts/clock_slew_check.py. Run by make clock-slew-check:
#   SLEW_LIBS     Liberty files of the corner
#   SLEW_BLOCKS   at the top, the tile's view of the corner
#   SLEW_NETLIST  final netlist
#   SLEW_SPEF     sign-off's extraction at the corner
#   SLEW_SDC      the mode's SDC (constraints/LEVEL.MODE.sdc)
#   SLEW_OUT      CSV written
#
# A pin belongs to the clock network where the timer propagates clk to it:
# the clock port, every buffer, inverter, clock gate or other cell of the
# tree (input and output), every register clock pin and, at the top, every
# tile clock pin. Each row gives the pin's class, its cell and its worst
# rising and falling slew in ps; the last row counts the rows, so that a
# file cut short is seen.

proc need {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts stderr "clock_slew: $name is not set"
    exit 1
  }
  return $::env($name)
}

foreach library [need SLEW_LIBS] {
  read_liberty $library
}
if {[info exists ::env(SLEW_BLOCKS)]} {
  foreach library $::env(SLEW_BLOCKS) {
    read_liberty $library
  }
}
set netlist [need SLEW_NETLIST]
read_verilog $netlist
set module ""
set source [open $netlist]
while {[gets $source line] >= 0} {
  if {[regexp {^\s*module\s+(\w+)} $line -> name]} {
    set module $name
  }
}
close $source
link_design $module
read_spef [need SLEW_SPEF]
set ::clock_tree_built 1
read_sdc [need SLEW_SDC]
set_propagated_clock [all_clocks]
if {[llength [all_clocks]] != 1 || [get_full_name [lindex [all_clocks] 0]] ne "clk"} {
  puts stderr "clock_slew: expected the one clock clk, found [llength [all_clocks]]"
  exit 1
}
# the timer's limit for a clock pin, as the SDC sets it
sta::redirect_string_begin
report_checks -path_delay max -group_path_count 1
sta::redirect_string_end

set registers [dict create]
foreach pin [all_registers -clock_pins] {
  dict set registers [get_full_name $pin] 1
}

proc ps {seconds} {
  format %.3f [expr {$seconds * 1e12}]
}

set out [open [need SLEW_OUT] w]
puts $out "class,pin,cell,rise_ps,fall_ps"
set rows 0

proc row {class pin cell} {
  global out rows
  set vertex [lindex [$pin vertices] 0]
  if {$vertex eq "" || $vertex eq "NULL"} {
    puts stderr "clock_slew: no timing vertex at [get_full_name $pin]"
    exit 1
  }
  puts $out [join [list $class [get_full_name $pin] $cell [ps [$vertex slew rise max]] [ps [$vertex slew fall max]]] ,]
  incr rows
}

# the clock port
set port_pin [sta::get_port_pin [get_ports clk]]
if {![sta::is_clock $port_pin]} {
  puts stderr "clock_slew: clk is not a clock pin"
  exit 1
}
row port $port_pin -

foreach pin [get_pins -hierarchical *] {
  if {![sta::is_clock $pin]} continue
  set name [get_full_name $pin]
  set inst [$pin instance]
  set library_cell [$inst liberty_cell]
  set direction [sta::pin_direction $pin]
  if {$library_cell eq "NULL" || $library_cell eq ""} {
    puts stderr "clock_slew: $name has no Liberty cell"
    exit 1
  }
  set cell [$library_cell name]
  if {[dict exists $registers $name]} {
    set class [expr {$cell eq "pxd_tile" ? "tile_clock" : "register_clock"}]
  } elseif {$cell eq "pxd_tile"} {
    set class tile_other
  } elseif {[string match ICG* $cell]} {
    set class [expr {$direction eq "output" ? "gate_output" : "gate_input"}]
  } elseif {[$library_cell is_buffer] || [$library_cell is_inverter]} {
    set class [expr {$direction eq "output" ? "buffer_output" : "buffer_input"}]
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ICG)} $cell]} {
    # a register pin that the timer counts as clock but not as a clock pin
    set class register_other
  } else {
    set class [expr {$direction eq "output" ? "logic_output" : "logic_input"}]
  }
  row $class $pin $cell
}
puts $out "end,$rows,,,"
close $out
puts "clock_slew: $rows clock-network pins written to [need SLEW_OUT]"
