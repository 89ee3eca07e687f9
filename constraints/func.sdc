# Katabatic-CIR functional mode

# Clocks
set clk_period 7.142
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.2143 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set ring_period 50.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.5 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Mode
# Functional mode holds scan shift and the test bypass of the reset synchronizers off.
set_case_analysis 0 [get_ports {scan_en test_mode}]

set constraints [file dirname [file normalize [info script]]]
source $constraints/ports.tcl

# Loads
set_load 0.010 $sample_outputs
set_load 0.030 $cir_outputs
set_load 0.020 $ring_outputs
set_load 0.020 [get_ports {scan_out[*]}]

# Port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Sample stream
set_input_delay {*}$compute -max 2.9 $sample_inputs
set_input_delay {*}$compute -min 0.0 $sample_inputs
set_output_delay {*}$compute -max 2.9 $sample_outputs
set_output_delay {*}$compute -min 0.0 $sample_outputs

# CIR stream and interrupt
set_input_delay {*}$compute -max 3.6 $cir_inputs
set_input_delay {*}$compute -min 0.0 $cir_inputs
set_output_delay {*}$compute -max 3.6 $cir_outputs
set_output_delay {*}$compute -min 0.0 $cir_outputs

# Register ring
set_input_delay {*}$ring -max 22.0 $ring_inputs
set_input_delay {*}$ring -min 0.0 $ring_inputs
set_output_delay {*}$ring -max 22.0 $ring_outputs
set_output_delay {*}$ring -min 0.0 $ring_outputs

# Resets, scan and test at half of their clock's period
set compute_half [expr {0.5 * $clk_period}]
set ring_half [expr {0.5 * $ring_period}]
set compute_control [concat [get_ports rst_n] $test_inputs $compute_scan_inputs]
set_input_delay {*}$compute -max $compute_half $compute_control
set_input_delay {*}$compute -min 0.0 $compute_control
set_output_delay {*}$compute -max $compute_half $compute_scan_outputs
set_output_delay {*}$compute -min 0.0 $compute_scan_outputs

set ring_control [concat [get_ports ring_rst_n] $ring_scan_inputs]
set_input_delay {*}$ring -max $ring_half $ring_control
set_input_delay {*}$ring -min 0.0 $ring_control
set_output_delay {*}$ring -max $ring_half $ring_scan_outputs
set_output_delay {*}$ring -min 0.0 $ring_scan_outputs

source $constraints/crossings.tcl
