# clock arrival at each tile's clock pin and the mean at the top's own
# registers, at one corner, on the final netlist and sign-off's extraction
foreach library $::env(ARRIVAL_LIBS) {
  read_liberty $library
}
read_verilog $::env(ARRIVAL_NETLIST)
link_design pxd_top
read_spef $::env(ARRIVAL_SPEF)

set clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
puts [format "%s: mean arrival at the top's registers %.1f ps" $::env(ARRIVAL_CORNER) [mean_clock_arrival clk]]
set pins [get_pins u_tile_*/clk]
if {[llength $pins] != 8} {
  error "expected 8 tile clock pins, found [llength $pins]"
}
foreach pin $pins {
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  puts [format "%s: %s early %.1f ps, late %.1f ps" $::env(ARRIVAL_CORNER) [get_full_name $pin] $early $late]
}
