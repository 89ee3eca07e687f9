# Routing: global route and antenna repair (ROUTE_STEP=global), then detailed route (ROUTE_STEP=detailed)

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
set step $::env(ROUTE_STEP)
file mkdir $out/reports

set ::clock_tree_built 1
load_design $::env(ROUTE_IN) $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

if {$step eq "global"} {
  # Global route
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route -congestion_iterations 50 -congestion_report_file $out/reports/congestion.rpt -verbose
  estimate_parasitics -global_routing
  report_corners $out/reports/global_timing.txt

  # Antennas
  # The margin leaves room for the detailed router's own detours.
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  check_antennas -report_file $out/reports/antennas_global.txt
  global_connect
  check_supplies
  check_placement -verbose
  estimate_parasitics -global_routing

  # Reports and checkpoint
  report_corners $out/reports/global_timing.txt
  report_stage $out/global
  write_db $out/global.odb
} else {
  # Detailed route
  detailed_route -output_drc $out/reports/drc.rpt -verbose 1

  # The router's detours can break antenna rules that global routing met, so
  # diodes and another detailed route follow until they pass.
  for {set round 1} {[antenna_violations $out/reports/antennas.txt] > 0} {incr round} {
    if {$round > 3} {
      error "antenna violations remain after three repairs"
    }
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
    detailed_route -output_drc $out/reports/drc.rpt -verbose 1
  }

  # The database and DEF are written before extraction, which drops the
  # router's patches.
  save_stage $out

  # Extracted timing
  # One nominal extraction serves both corners here; sign-off scales it.
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/$design.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$design.spef
  }
  report_corners $out/reports/timing_extracted.txt
  report_stage $out
}
