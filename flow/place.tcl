# Placement: port buffers, timing-driven global placement, repair, detailed placement

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

load_design $::env(FLOORPLAN_ODB) $::env(SDC)
set_dont_use [concat $dont_use $delay_cells]
set_routing_layers -signal $signal_layers -clock $signal_layers
set_max_transition $flow_max_slew [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

# The placer and the legalizer keep every cell outside a group out of its
# region, whatever its kind, so the regions are released once they
# have steered global placement: repair buffers join no group and must be free
# to sit among the members.
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}

# Electrical repair
repair_design -max_wire_length $max_wire_length
estimate_parasitics -placement

# SRAM pins with distant partners
# A read pin may drive 64 fF and a write pin wants a 0.6 ns slew, and R4 broke
# both where the register sat 190 um away round the keep-out. Such a pin gets
# a buffer just outside the halo in front of it, and the short net between
# them is kept from later repair.
set buffered 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set macro_box [$inst getBBox]
  set middle [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in $sram_clock_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    set tied 0
    foreach other [$net getITerms] {
      if {[[[$other getInst] getMaster] getName] in [list [lindex $tie_high 0] [lindex $tie_low 0]]} {
        set tied 1
      }
    }
    if {$tied} continue

    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set reach 0
    foreach other [$net getITerms] {
      if {$other eq $iterm} continue
      set other_box [$other getBBox]
      set distance [expr {abs(([$other_box xMin] + [$other_box xMax]) / 2 - $x) + abs(([$other_box yMin] + [$other_box yMax]) / 2 - $y)}]
      set reach [expr {max($reach, $distance)}]
    }
    if {$reach <= $sram_pin_reach * $dbu} continue

    set height [[[ord::get_db] findMaster $sram_pin_buffer] getHeight]
    if {$y > $middle} {
      set buffer_y [expr {[$macro_box yMax] + ($macro_halo + 2) * $dbu}]
    } else {
      set buffer_y [expr {[$macro_box yMin] - ($macro_halo + 2) * $dbu - $height}]
    }
    set location [list [expr {double($x) / $dbu}] [expr {double($buffer_y) / $dbu}]]
    set name sram_pin_buffer_[incr buffered]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[$iterm isOutputSignal]} {
      insert_buffer -buffer_cell $sram_pin_buffer -net [get_nets [$net getName]] -location $location \
        -buffer_name $name -net_name ${name}_net
    } else {
      insert_buffer -buffer_cell $sram_pin_buffer -load_pins $pin -location $location \
        -buffer_name $name -net_name ${name}_net
    }
    set_dont_touch [get_nets [[$iterm getNet] getName]]
  }
}
puts "SRAM pins buffered: $buffered"
estimate_parasitics -placement

# Timing repair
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
