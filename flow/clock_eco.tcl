# Clock sinks with slow edges on sign-off's extraction, mended on the routed
# database, which is written over

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
set final $::env(FINAL_OUT)
file mkdir $out/reports

set ::clock_tree_built 1
read_libraries
read_db $final/$design.odb
set_parasitics
read_constraints $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $corners $corner].spef
}

# Slow clock pins
# In R9 the tree left align_left 1,276 um from its leaf buffer, at 308 ps of
# slew at slow and 242 ps at typical, where sign-off allows 150. A register
# clock pin over this slew (ns, its worst corner) gets a buffer beside it.
set clock_slew_limit 0.25
set clock_buffer sg13g2_buf_8
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    lappend slow_pins [sta::sta_to_db_pin $pin]
  }
}
set file [open $out/reports/clock_pins.txt w]
foreach iterm $slow_pins {
  puts $file "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
close $file
puts "register clock pins over [expr {$clock_slew_limit * 1000}] ps: [llength $slow_pins]"
if {![llength $slow_pins]} {
  puts "nothing to repair"
  exit
}

# Connectivity before the edits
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

# A buffer beside each such pin
remove_fillers
global_route -start_incremental
set count 0
foreach iterm $slow_pins {
  set inst [$iterm getInst]
  lassign [$inst getLocation] x y
  set name clock_eco_[incr count]
  insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins [$inst getName]/[[$iterm getMTerm] getName]] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name $name -net_name ${name}_net
  [$iterm getNet] setSigType CLOCK
}
detailed_placement
check_placement -verbose

# Reroute
set touched 0
dict for {name pins} [pin_sets] {
  if {[dict exists $old $name] && [dict get $old $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets rerouted: $touched"
global_route -end_incremental
detailed_route -output_drc $out/reports/drc.rpt -verbose 1
for {set round 1} {[antenna_violations $out/reports/antennas.txt] > 0} {incr round} {
  if {$round > 3} {
    error "antenna violations remain after three repairs"
  }
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin
  detailed_route -output_drc $out/reports/drc.rpt -verbose 1
}

# Fill and final database
filler_placement $fill_cells
global_connect
check_supplies
check_placement -verbose
save_stage $final
