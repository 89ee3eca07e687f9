# Placement: port buffers, timing-driven global placement, repair, detailed placement

source flow/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

load_design $::env(FLOORPLAN_ODB) $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers

# Port buffers
# buffer_ports leaves out the inputs under case analysis, so scan_en and
# test_mode get theirs by hand: they switch in shift mode.
buffer_ports -inputs -outputs
foreach name {scan_en test_mode} {
  insert_buffer -buffer_cell $port_buffer -net $name -buffer_name ${name}_buffer -net_name ${name}_buffered
}

# Global placement
global_placement -timing_driven -density $place_density -pad_left 1 -pad_right 1
estimate_parasitics -placement

# Electrical and timing repair
repair_design
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
estimate_parasitics -placement

# Detailed placement
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement

# Supplies of the new cells
global_connect
check_supplies

# Reports and checkpoint
check_constraints $out/reports/check_setup.txt
report_stage $out
save_stage $out
