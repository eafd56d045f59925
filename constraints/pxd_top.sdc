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
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# mode
if {[info exists scan_enable_value]} {
  # scan_enable selects shift at every scan flop and opens every clock gate,
  # so each mode holds it. The flow reads this file alone and leaves it free,
  # so that its tree is built and the shift paths get hold repair too.
  set_case_analysis $scan_enable_value [get_ports scan_enable]
}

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

# Port budgets are fractions of the period, so shift at 100 MHz keeps the
# functional split between the top and its neighbours.

# depth-pass links
set depth_inputs [get_ports {depth_valid[*] depth_end[*] depth_config depth_tag[*] depth_coverage[*] depth_primitive[*] depth_position[*]}]
set_input_delay {*}$outside -max [expr {0.45 * $period}] $depth_inputs
set_input_delay {*}$outside -min 0 $depth_inputs
set_output_delay {*}$outside -max [expr {0.55 * $period}] [get_ports {depth_ready[*]}]
set_output_delay {*}$outside -min 0 [get_ports {depth_ready[*]}]

# shader-core links
set warp_outputs [get_ports {warp_valid[*] warp_last[*] warp_data[*]}]
set_output_delay {*}$outside -max [expr {0.55 * $period}] $warp_outputs
set_output_delay {*}$outside -min 0 $warp_outputs
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {credit_return[*]}]
set_input_delay {*}$outside -min 0 [get_ports {credit_return[*]}]

# scan chains
set_input_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max [expr {0.5 * $period}] [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# scan enable
# It is static in both modes and only timed while the flow leaves it free.
# The tiles were built to take it 400 ps after the edge, so the top's port
# budget leaves 250 ps for its tree to the eight tiles.
set_input_delay {*}$outside -max 150 [get_ports scan_enable]
set_input_delay {*}$outside -min 0 [get_ports scan_enable]

# reset
# rst_n is asynchronous and is sampled only by the first stage of u_reset_sync.
# Its delay to that stage is bounded to half a functional cycle in both modes,
# so the stage resolves a change at the first or second edge as the reset
# sequence counts, and its hold check is meaningless.
set_input_delay 0 -clock clk [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
