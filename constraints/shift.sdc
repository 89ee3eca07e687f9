# Katabatic-CIR scan shift mode

# Clocks
# The tester shifts both domains at 25 MHz.
set clk_period 40.0
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

set ring_period 40.0
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Mode
# Shift mode selects the scan inputs, opens the clock gates and passes the reset
# pins straight to the registers.
set_case_analysis 1 [get_ports {scan_en test_mode}]

set constraints [file dirname [file normalize [info script]]]
source $constraints/ports.tcl

# Loads
# The tester loads every output alike.
set_load 0.020 [all_outputs]

# Port budgets
source /opt/signoff/sdc.tcl
set compute [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set tester 10.0

set compute_inputs [concat $sample_inputs $cir_inputs [get_ports rst_n] $test_inputs $compute_scan_inputs]
set_input_delay {*}$compute -max $tester $compute_inputs
set_input_delay {*}$compute -min 0.0 $compute_inputs
set compute_outputs [concat $sample_outputs $cir_outputs $compute_scan_outputs]
set_output_delay {*}$compute -max $tester $compute_outputs
set_output_delay {*}$compute -min 0.0 $compute_outputs

set ring_side_inputs [concat $ring_inputs [get_ports ring_rst_n] $ring_scan_inputs]
set_input_delay {*}$ring -max $tester $ring_side_inputs
set_input_delay {*}$ring -min 0.0 $ring_side_inputs
set ring_side_outputs [concat $ring_outputs $ring_scan_outputs]
set_output_delay {*}$ring -max $tester $ring_side_outputs
set_output_delay {*}$ring -min 0.0 $ring_side_outputs

source $constraints/crossings.tcl
