# Finish: filler cells, final database and DEF

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

set ::clock_tree_built 1
load_design $::env(ROUTED_ODB) $::env(SDC)

# Fill
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose

# Checkpoint
save_stage $out
