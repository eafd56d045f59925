# clock
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan_enable is held high while the chains shift, so every scan flop takes
# its scan input and every clock gate is open
set_case_analysis 1 [get_ports scan_enable]

# neighbours' port buffers and pins
# The timing views are written with port_drivers set to 0, because
# write_timing_model adds the clock driver's delay to every arc.
if {![info exists port_drivers] || $port_drivers} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports clk]
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
}
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# depth-pass links
set depth_inputs [get_ports {depth_valid[*] depth_end[*] depth_config depth_tag[*] depth_coverage[*] depth_primitive[*] depth_position[*]}]
set_input_delay {*}$outside -max 4500 $depth_inputs
set_input_delay {*}$outside -min 0 $depth_inputs
set_output_delay {*}$outside -max 5500 [get_ports {depth_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {depth_ready[*]}]

# shader-core links
set warp_outputs [get_ports {warp_valid[*] warp_last[*] warp_data[*]}]
set_output_delay {*}$outside -max 5500 $warp_outputs
set_output_delay {*}$outside -min 0 $warp_outputs
set_input_delay {*}$outside -max 5000 [get_ports {credit_return[*]}]
set_input_delay {*}$outside -min 0 [get_ports {credit_return[*]}]

# scan chains
set_input_delay {*}$outside -max 5000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 5000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# reset
# rst_n is asynchronous and is sampled only by the first stage of u_reset_sync.
# The bound on its delay to that stage is a wire limit and stays as in func,
# and its hold check is meaningless.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
