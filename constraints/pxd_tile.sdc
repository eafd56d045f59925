# clock (ps)
if {![info exists period]} {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# clock-path transition (ps)
# Sign-off holds register clock pins to 60 ps at TT. The same edge at SS is
# 60 ps times the slow corner's slowdown of the tree's cells, at least 1.323
# (doc/constraints.rst), so every pin of the clock network, inside the tree
# too, is held to 79 ps at every corner.
set_max_transition -clock_path 79 [get_clocks clk]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# mode
if {[info exists scan_enable_value]} {
  # scan_enable selects shift at every scan flop and opens every clock gate,
  # so each mode holds it. The flow reads this file alone and leaves it free,
  # so that shift paths get hold repair too.
  set_case_analysis $scan_enable_value [get_ports scan_enable]
}

# drivers and loads (fF)
# The timing views are written with port_drivers set to 0, because
# write_timing_model adds the clock driver's delay to every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 3 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# depth-pass link
set depth_inputs [get_ports {depth_valid depth_end depth_config depth_tag[*] depth_coverage[*] depth_primitive[*] depth_position[*]}]
set_input_delay {*}$outside -max 490 $depth_inputs
set_input_delay {*}$outside -min 0 $depth_inputs
set_output_delay {*}$outside -max 590 [get_ports depth_ready]
set_output_delay {*}$outside -min 0 [get_ports depth_ready]

# crossbar requests and grants
set request_outputs [get_ports {xbar_request xbar_request_core[*]}]
set_output_delay {*}$outside -max 230 $request_outputs
set_output_delay {*}$outside -min 0 $request_outputs
set_input_delay {*}$outside -max 280 [get_ports xbar_grant]
set_input_delay {*}$outside -min 30 [get_ports xbar_grant]

# crossbar beats
set beat_outputs [get_ports {xbar_valid xbar_last xbar_data[*]}]
set_output_delay {*}$outside -max 460 $beat_outputs
set_output_delay {*}$outside -min 0 $beat_outputs

# configuration ring
set ring_inputs [get_ports {ring_in_valid ring_in_address[*] ring_in_data[*]}]
set_input_delay {*}$outside -max 150 $ring_inputs
set_input_delay {*}$outside -min 30 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_address[*] ring_out_data[*]}]
set_output_delay {*}$outside -max 110 $ring_outputs
set_output_delay {*}$outside -min 0 $ring_outputs

# reset and tile number
set_input_delay {*}$outside -max 300 [get_ports rst_n]
set_input_delay {*}$outside -min 30 [get_ports rst_n]
set_input_delay {*}$outside -max 150 [get_ports {tile_id[*]}]
set_input_delay {*}$outside -min 0 [get_ports {tile_id[*]}]

# scan
set_input_delay {*}$outside -max 400 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]
set_input_delay {*}$outside -max 570 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 570 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
