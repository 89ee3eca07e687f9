# Port groups, drivers and derates of both modes

# Clock tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Port groups
set sample_inputs [get_ports {smp_data[*] smp_valid smp_first smp_last}]
set sample_outputs [get_ports smp_ready]
set cir_inputs [get_ports cir_tready]
set cir_outputs [get_ports {cir_tdata[*] cir_tvalid cir_tlast irq}]
set ring_inputs [get_ports {ring_in_data[*] ring_in_valid}]
set ring_outputs [get_ports {ring_out_data[*] ring_out_valid}]
set test_inputs [get_ports {scan_en test_mode}]

# Chains 0 to 6 shift on clk and chain 7 on ring_clk, so that no chain mixes the
# two clocks; the stitching must keep this split.
set compute_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set compute_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_scan_inputs [get_ports {scan_in[7]}]
set ring_scan_outputs [get_ports {scan_out[7]}]

# Drivers
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_max_fanout 8 [current_design]

# Derates
# Every macro has slow, typical and fast Liberty, so no instance needs the
# larger derate of a typical-only view.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
