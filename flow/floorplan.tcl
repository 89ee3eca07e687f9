# Floorplan: scan flops, outline, macros, pins and power grid

source flow/common.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

# Design
read_physical
read_libraries
read_verilog $::env(NETLIST)
link_design $design
set_parasitics
read_constraints $::env(SDC)
set_dont_use $dont_use
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

# Netlist cleanup
# ABC sized its buffers for a guessed load; no clock tree exists yet, so we
# remove every buffer and let repair_design rebuffer on placed wires.
remove_buffers

# Scan flops
# scan_replace crashes on this kit once the power grid exists, so it runs first.
set_dft_config -max_chains 8 -clock_mixing no_mix
scan_replace

# Until the chains are stitched, each scan flop shifts its own output: SCE goes
# to scan_en and SCD to Q, so that no pin floats and no tie cell is spent.
set scan_enable [$block findNet scan_en]
set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master getName] eq $clock_gate_cell} continue
  if {![string match sg13g2_sdf* [$master getName]]} {
    lappend plain "[$inst getName] ([$master getName])"
    continue
  }
  [$inst findITerm SCE] connect $scan_enable
  [$inst findITerm SCD] connect [[$inst findITerm Q] getNet]
}
if {[llength $plain]} {
  error "[llength $plain] flops have no scan twin: [lrange $plain 0 9]"
}

# Tie cells
# Every flop has a reset pin, so each one without a reset needs a constant high.
# One tie cell serves up to eight pins, taken in name order so that the bits of
# one register share it, instead of one tie cell for every pin.
proc share_ties {cell_and_port} {
  lassign $cell_and_port cell port
  set master [[ord::get_db] findMaster $cell]
  set count 0
  foreach tie [$::block getInsts] {
    if {[$tie getMaster] ne $master} continue
    set net [[$tie findITerm $port] getNet]
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] ne $tie} {
        lappend loads [list [[$iterm getInst] getName] $iterm]
      }
    }
    set loads [lsort -dictionary -index 0 $loads]
    for {set first 8} {$first < [llength $loads]} {incr first 8} {
      set name ${cell}_[incr count]
      set copy [odb::dbInst_create $::block $master $name]
      set copy_net [odb::dbNet_create $::block ${name}_net]
      [$copy findITerm $port] connect $copy_net
      foreach load [lrange $loads $first [expr {$first + 7}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $copy_net
      }
    }
  }
  puts "$cell: $count added"
}
share_ties $tie_high
share_ties $tie_low

# Outline
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach lib [[ord::get_db] getLibs] {
  if {[set site_row [$lib findSite $site]] ne "NULL"} break
}
set site_width [expr {double([$site_row getWidth]) / $dbu}]
set row_height [expr {double([$site_row getHeight]) / $dbu}]
set core_width [expr {$die_width - 2 * $core_margin_x}]
set core_height [expr {$die_height - 2 * $core_margin_y}]
foreach {length step} [list $core_margin_x $site_width $core_width $site_width $core_margin_y $row_height $core_height $row_height] {
  if {abs($length / $step - round($length / $step)) > 1e-6} {
    error "outline: $length um is not a whole number of $step um sites or rows"
  }
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin_x $core_margin_y [expr {$core_margin_x + $core_width}] [expr {$core_margin_y + $core_height}]]
# The starting cell area travels with the database for the floorplan check.
odb::dbDoubleProperty_create $block starting_cell_area $cell_area
puts [format "outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# Tracks
# The platform's tracks miss the cells' grid; these pitches match it.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 2.28 -y_offset 1.64 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0
set_routing_layers -signal $signal_layers -clock $signal_layers
$block setMaxRoutingLayer [[$tech findLayer $top_signal_layer] getRoutingLevel]

# Macros
# The banks form the south strip and the code and CIR memories the north strip,
# each flush with the core edge and with its pins towards the logic between them.
proc macros_of {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Pins of each SRAM sit on the bottom edge of its master, so the south strip is
# mirrored to face north and the north strip stays upright.
proc pin_side {name} {
  set master [[$::block findInst $name] getMaster]
  set low 0
  set high 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    set box [$mterm getBBox]
    if {[$box yMin] == 0} {
      incr low
    } elseif {[$box yMax] == [$master getHeight]} {
      incr high
    }
  }
  return [expr {$low > $high ? "bottom" : "top"}]
}

proc macro_size {name} {
  set master [[$::block findInst $name] getMaster]
  return [list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]]
}

set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right [expr {double([$core xMax]) / $dbu}]
set core_top [expr {double([$core yMax]) / $dbu}]

set banks [macros_of RM_IHPSG13_2P_256x32*]
set codes [macros_of RM_IHPSG13_1P_256x64*]
set cirs [macros_of RM_IHPSG13_1P_256x48*]
if {[llength $banks] != 4 || [llength $codes] != 2 || [llength $cirs] != 2} {
  error "expected 4 banks, 2 code and 2 CIR memories, found $banks $codes $cirs"
}

# West half from the west edge, east half from the east edge; the sample and CIR
# channels stay in the middle.
proc place_strip {names side} {
  set west [lrange $names 0 1]
  set east [lreverse [lrange $names 2 3]]
  set facing [expr {$side eq "south" ? "top" : "bottom"}]
  set x $::core_left
  foreach name $west {
    lassign [macro_size $name] width height
    place_strip_macro $name $x $side $facing
    set x [expr {$x + $width + $::macro_gap}]
  }
  set x $::core_right
  foreach name $east {
    lassign [macro_size $name] width height
    set x [expr {$x - $width}]
    place_strip_macro $name $x $side $facing
    set x [expr {$x - $::macro_gap}]
  }
}

proc place_strip_macro {name x side facing} {
  lassign [macro_size $name] width height
  set y [expr {$side eq "south" ? $::core_bottom : $::core_top - $height}]
  set orientation [expr {[pin_side $name] eq $facing ? "R0" : "MX"}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
  set inst [$::block findInst $name]
  $inst setPlacementStatus FIRM
  set halo [expr {round($::macro_halo * $::dbu)}]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

place_strip $banks south
place_strip [list [lindex $codes 0] [lindex $cirs 0] [lindex $cirs 1] [lindex $codes 1]] north

# Macro legality
set placed {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "[$inst getName] lies outside the core"
  }
  foreach other $placed {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "[$inst getName] overlaps [$other getName]"
    }
  }
  lappend placed $inst
}

# Rows under the macros and their halos are cut, so no cell lands there.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

proc edge_of {name side} {
  set box [[$::block findInst $name] getBBox]
  return [expr {double([$box $side]) / $::dbu}]
}

# Placement regions
# A region steers global placement only: place.tcl releases it before repair,
# since the placer and the legalizer keep every cell outside a group out of a
# region of any kind, repair buffers included.
proc cells_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc cell_area {insts} {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
  }
  return $area
}

set band_bottom [expr {$core_bottom + $row_height * ceil(([edge_of [lindex $banks 0] yMax] + $macro_halo - $core_bottom) / $row_height)}]
set band_top [expr {$core_bottom + $row_height * floor(([edge_of [lindex $codes 0] yMin] - $macro_halo - $core_bottom) / $row_height)}]

# A box between two heights in the band, wide enough for the members' area at
# the density, on whole sites and centred where the data flow asks
proc add_region {name members centre_x bottom top density} {
  set area [expr {[cell_area $members] / $density}]
  set width [expr {$::site_width * ceil($area / ($top - $bottom) / $::site_width)}]
  set left [expr {$::core_left + $::site_width * round(($centre_x - $width / 2 - $::core_left) / $::site_width)}]
  set left [expr {min(max($left, $::core_left), $::core_right - $width)}]
  set region [odb::dbRegion_create $::block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($left * $::dbu)}] [expr {round($bottom * $::dbu)}] \
    [expr {round(($left + $width) * $::dbu)}] [expr {round($top * $::dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  puts [format "%s region: %d cells, %.0f um2, box (%.2f %.2f) (%.2f %.2f) um" $name [llength $members] \
    [cell_area $members] $left $bottom [expr {$left + $width}] $top]
}

# The stream's strip runs along the top of the band, the operand file's region
# below it.
set stream_bottom [expr {$band_top - $row_height * round($stream_region_height / $row_height)}]

# Operand file region
# The operand file and both butterflies, which its read lanes feed and whose
# results it stores, share one region. The butterflies' logic from ABC keeps no
# names, so a cell with a generic name joins a butterfly when it lies on a path
# from one of its flops to another. Cells have no place yet, so the SRAM pins
# within two cells of the members set the position along the band.
proc is_generic {inst} {
  set master [$inst getMaster]
  return [expr {[regexp {^_\d+_$} [$inst getName]] && ![$master isBlock] && ![$master isSequential]}]
}

# Generic cells reached from the flops' outputs (forward) or inputs (backward)
proc generic_cone {flops forward} {
  array set seen {}
  array set done {}
  set front $flops
  while {[llength $front]} {
    set next {}
    foreach inst $front {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL" || [info exists done($net)]} continue
        if {$forward ? ![$iterm isOutputSignal] : ![$iterm isInputSignal]} continue
        set done($net) 1
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$forward ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
          if {[info exists seen($cell)] || ![is_generic $cell]} continue
          set seen($cell) 1
          lappend next $cell
        }
      }
    }
    set front $next
  }
  return [array names seen]
}

proc butterfly_cells {name} {
  set flops [cells_named u_engine.$name.*]
  array set behind {}
  foreach cell [generic_cone $flops 0] {
    set behind($cell) 1
  }
  set logic {}
  foreach cell [generic_cone $flops 1] {
    if {[info exists behind($cell)]} {
      lappend logic $cell
    }
  }
  puts "$name: [llength $flops] named cells, [llength $logic] generic cells between its flops"
  return [concat $flops $logic]
}

set members [concat [cells_named u_engine.u_opfile.*] [butterfly_cells u_butterfly0] [butterfly_cells u_butterfly1]]
if {![llength $members]} {
  error "no operand file cells for the region"
}
array set seen {}
foreach inst $members {
  set seen($inst) 1
}
set front $members
set pins {}
for {set level 0} {$level < 2} {incr level} {
  set next {}
  foreach inst $front {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] ne "SIGNAL" || [set net [$iterm getNet]] eq "NULL"} continue
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[$cell isBlock]} {
          lappend pins $other
        } elseif {![info exists seen($cell)]} {
          set seen($cell) 1
          lappend next $cell
        }
      }
    }
  }
  set front $next
}
set pins [lsort -unique $pins]
if {![llength $pins]} {
  error "no SRAM pin near the operand file"
}
set sum_x 0.0
foreach iterm $pins {
  set box [$iterm getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
puts "operand file region: [llength $pins] SRAM pins within two cells"
add_region opfile $members [expr {$sum_x / [llength $pins]}] $band_bottom $stream_bottom $opfile_region_density

# Pins
# Samples enter on the south edge between bank1 and bank2, the CIR stream and
# irq leave on the north edge between cir0 and cir1, and the rest is on the west
# edge along the band of logic.
set south_from [expr {[edge_of [lindex $banks 1] xMax] + $macro_halo}]
set south_to [expr {[edge_of [lindex $banks 2] xMin] - $macro_halo}]
set north_from [expr {[edge_of [lindex $cirs 0] xMax] + $macro_halo}]
set north_to [expr {[edge_of [lindex $cirs 1] xMin] - $macro_halo}]
set west_from [expr {[edge_of [lindex $banks 0] yMax] + $macro_halo}]
set west_to [expr {[edge_of [lindex $codes 0] yMin] - $macro_halo}]

set sample_pins [get_ports {smp_*}]
set cir_pins [get_ports {cir_* irq}]
set west_pins {}
foreach port [get_ports *] {
  if {$port ni $sample_pins && $port ni $cir_pins} {
    lappend west_pins $port
  }
}
set_io_pin_constraint -pin_names $sample_pins -region bottom:$south_from-$south_to
set_io_pin_constraint -pin_names $cir_pins -region top:$north_from-$north_to
set_io_pin_constraint -pin_names $west_pins -region left:$west_from-$west_to
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Stream output region
# cir_tready reaches the enables of the stream's output clock gates, which the
# tree clocks about 0.9 ns before the flip-flops (R6, R7). The output stage
# therefore sits at the CIR pins, between the two CIR memories that it reads.
set stream_members {}
foreach register $stream_registers {
  set stream_members [concat $stream_members [cells_named u_engine.u_accumulator.$register]]
}
if {![llength $stream_members]} {
  error "no stream output registers for the region"
}
foreach inst $stream_members {
  foreach iterm [[[$inst findITerm CLK] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [[$gate getMaster] getName] eq $clock_gate_cell && $gate ni $stream_members} {
      lappend stream_members $gate
    }
  }
}

# Logic between cir_tready and the next flip-flops
array set reached {}
set front [list [$block findNet cir_tready]]
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      set cell [$iterm getInst]
      if {![$iterm isInputSignal] || [info exists reached($cell)] || [[$cell getMaster] isSequential] || [[$cell getMaster] isBlock]} continue
      set reached($cell) 1
      lappend stream_members $cell
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}
set sum_x 0.0
set pins [get_ports {cir_*}]
foreach port $pins {
  set box [[lindex [[$block findBTerm [get_full_name $port]] getBPins] 0] getBBox]
  set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
}
add_region stream $stream_members [expr {$sum_x / [llength $pins]}] $stream_bottom $band_top $stream_region_density

# Power grid
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# The rails take the width of the cells' own supply rail.
set rail_width 0
set inverter [[ord::get_db] findMaster sg13g2_inv_1]
foreach mpin [[$inverter findMTerm VDD] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box xMin] == 0 && [$box xMax] == [$inverter getWidth]} {
      set rail_width [expr {double([$box yMax] - [$box yMin]) / $dbu}]
    }
  }
}

proc snap {value {grid 0.01}} {
  return [expr {$grid * round($value / $grid)}]
}

# TopMetal1 straps are the block's supply pins. Their pitch spreads them evenly
# over the core with at least four pairs across the narrowest SRAM, so every
# macro grid reaches several of them.
set narrowest [tcl::mathfunc::min {*}[lmap name [concat $banks $codes $cirs] {lindex [macro_size $name] 0}]]
set top_pitch [snap [expr {$core_width / ceil($core_width / ($narrowest / 4))}]]
# At 4 um a strap carries up to 60 mA (15 mA/um in the technology LEF), far
# more than its share of the block's current.
set top_width 4.0

# Over each SRAM, Metal5 straps cross its Metal4 supply pins; at this pitch even
# the short 47 um VDD! pins get two crossings of their own net.
set sram_pitch 20.0
set sram_width 2.0

# Core grid
# The rails reach the TopMetal1 straps by via stacks where these cross them.
# Metal5 straps along the band would lie parallel to the rails and cut them off
# from TopMetal1 (pdngen cannot repair those channels), so Metal5 serves the ring
# and the SRAMs only. The ring, 16 um wide, fits the core margin.
define_pdn_grid -name core -voltage_domains Core -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths 5.0 -spacings 2.0 -core_offsets 4.0
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $top_width -pitch $top_pitch -offset [snap [expr {$top_pitch / 4}]] \
  -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# SRAM grids
define_pdn_grid -name sram -macro -cells $srams -grid_over_boundary -halo $macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $sram_width -pitch $sram_pitch -offset [expr {$sram_pitch / 2}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
pdngen

# Supply checks
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $out/reports/power_grid_$net.txt
}
check_supplies

# Reports and checkpoint
check_constraints $out/reports/check_setup.txt
tee -quiet -file $out/reports/area.txt {report_design_area}
puts [format "utilization: %.2f%%" [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
save_stage $out
