# ECO on the routed database: repair what still fails, reroute the touched
# nets, fill again and write the final database over the old one

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
set final $::env(FINAL_OUT)
file mkdir $out/reports

set ::clock_tree_built 1
load_design $final/$design.odb $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]

# Parasitics
# Sign-off's own extraction, where a run has left it, else one nominal
# extraction for both corners.
set spef_folder $::env(ECO_PARASITICS)
if {[file exists $spef_folder/slow.spef] && [file exists $spef_folder/fast.spef]} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef_folder/$corner.spef
  }
  puts "parasitics: $spef_folder"
} else {
  extract_parasitics -ext_model_file $extraction_rules
  puts "parasitics: nominal extraction"
}

# Violations
proc violations {} {
  set found {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    dict set found setup_$corner [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    dict set found hold_$corner [expr {[sta::worst_slack_scene $scene min] * 1e9}]
  }
  dict set found slew [sta::max_slew_violation_count]
  dict set found capacitance [sta::max_capacitance_violation_count]
  dict set found fanout [sta::max_fanout_violation_count]
  return $found
}

proc failing {found} {
  dict for {key value} $found {
    if {[string match setup_* $key] && $value < 0} { return 1 }
    if {[string match hold_* $key] && $value < 0} { return 1 }
    if {$key in {slew capacitance fanout} && $value > 0} { return 1 }
  }
  return 0
}

set before [violations]
set file [open $out/reports/violations.txt w]
puts $file "before: $before"
close $file
puts "violations before the ECO: $before"

if {[failing $before]} {
  # Connectivity before the edits
  # A net whose pins change in the repair loses its wires and is routed again.
  proc pin_sets {} {
    set sets {}
    foreach net [$::block getNets] {
      if {[$net getSigType] in {POWER GROUND}} continue
      set pins [lmap iterm [$net getITerms] {
        set inst [$iterm getInst]
        list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] [$inst getLocation]
      }]
      dict set sets [$net getName] [lsort $pins]
    }
    return $sets
  }
  set old [pin_sets]

  # Repair
  remove_fillers
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 100
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  check_placement -verbose

  set touched 0
  dict for {name pins} [pin_sets] {
    if {[dict exists $old $name] && [dict get $old $name] eq $pins} continue
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
  puts "nets rerouted: $touched"
  global_route -end_incremental
  detailed_route -output_drc $out/reports/drc.rpt -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer $top_signal_layer -verbose 1
  check_antennas -report_file $out/reports/antennas.txt

  # Fill and final database
  filler_placement $fill_cells
  global_connect
  check_supplies
  check_placement -verbose
  save_stage $final

  extract_parasitics -ext_model_file $extraction_rules
  set file [open $out/reports/violations.txt a]
  puts $file "after, nominal extraction: [violations]"
  close $file
} else {
  puts "nothing to repair"
}
