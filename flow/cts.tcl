# Clock trees: flops and clock gates by the tree builder, SRAMs on an early spine

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

load_design $::env(SCAN_ODB) $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# SRAM clock pins
# They leave clk before the tree is built, so that the tree builder balances
# the flops alone; a spine of their own clocks them early.
set sram_net [odb::dbNet_create $block sram_clock]
$sram_net setSigType CLOCK
set sram_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[$iterm getInst] getMaster] ne "" && [[[$iterm getInst] getMaster] isBlock] &&
      [[$iterm getMTerm] getName] in $sram_clock_pins} {
    lappend sram_pins $iterm
  }
}
foreach iterm $sram_pins {
  $iterm disconnect
  $iterm connect $sram_net
}
puts "SRAM clock pins: [llength $sram_pins]"

# Flop and ring trees
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_clock_nets

# SRAM spine
# Buffers every few hundred um along the middle of the band, from the clk pin
# east; each SRAM takes a leaf buffer in front of its pins from the nearest one.
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc add_buffer {master name x y input output} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  [$inst findITerm A] connect $input
  [$inst findITerm X] connect $output
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x * $::dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y * $::dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

set groups {}
foreach iterm $sram_pins {
  dict lappend groups [$iterm getInst] $iterm
}
set south_y {}
set north_y {}
dict for {macro iterms} $groups {
  set box [[lindex $iterms 0] getBBox]
  set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  set macro_box [$macro getBBox]
  if {$pin_y > [um [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]]} {
    lappend south_y $pin_y
  } else {
    lappend north_y $pin_y
  }
}
set band_middle [expr {([tcl::mathfunc::max {*}$south_y] + [tcl::mathfunc::min {*}$north_y]) / 2}]

set east_pin 0.0
dict for {macro iterms} $groups {
  foreach iterm $iterms {
    set east_pin [expr {max($east_pin, [um [[$iterm getBBox] xMax]])}]
  }
}
set core_left [um [[$block getCoreArea] xMin]]
set stations [expr {int(ceil(($east_pin - $core_left) / $sram_spine_step))}]
set spine {}
set input $clock_net
for {set index 0} {$index < $stations} {incr index} {
  set net [odb::dbNet_create $block sram_clock_spine_$index]
  $net setSigType CLOCK
  set x [expr {$core_left + ($index + 0.5) * $sram_spine_step}]
  add_buffer $sram_spine_buffer sram_clock_spine_$index $x $band_middle $input $net
  lappend spine [list $x $net]
  set input $net
}

dict for {macro iterms} $groups {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [$iterm getBBox]
    lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    lappend ys [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [lindex $ys 0]
  set y [expr {$y < $band_middle ? $y + $macro_halo + 2 : $y - $macro_halo - 4}]
  set nearest [lindex [lsort -real -index 0 [lmap station $spine {list [expr {abs([lindex $station 0] - $x)}] [lindex $station 1]}]] 0 1]
  set name [string map {. _ \\ {} \[ _ \] _} [$macro getName]]
  set leaf_net [odb::dbNet_create $block sram_clock_$name]
  $leaf_net setSigType CLOCK
  add_buffer $sram_leaf_buffer sram_clock_leaf_$name $x $y $nearest $leaf_net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $leaf_net
  }
}
odb::dbNet_destroy $sram_net
global_connect
estimate_parasitics -placement

# Timing with the built tree
# Port budgets now count from the tree's mean arrival, so the constraints are read
# again.
set ::clock_tree_built 1
read_constraints $::env(SDC)
estimate_parasitics -placement

# SRAM clock advance
# Measured per corner against the mean arrival at the flops; while it is short,
# a delay cell goes in above the flop tree's root, where every flop shares it.
proc sram_arrivals {} {
  sta::worst_slack_cmd max
  set latest {}
  foreach iterm $::sram_pins {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict for {clock corners} [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise] {
      dict for {corner time} $corners {
        set time [expr {$time * 1e9}]
        if {![dict exists $latest $corner] || $time > [dict get $latest $corner]} {
          dict set latest $corner $time
        }
      }
    }
  }
  return $latest
}

proc advance {} {
  set found {}
  dict for {corner latest} [sram_arrivals] {
    dict set found $corner [expr {[mean_clock_arrival clk $corner] - $latest}]
  }
  return $found
}

proc tree_root {} {
  foreach iterm [$::clock_net getITerms] {
    if {![string match sram_clock_spine_* [[$iterm getInst] getName]]} {
      return $iterm
    }
  }
  error "clk drives no tree root"
}

set delays 0
while {1} {
  set measured [advance]
  puts "SRAM clock advance: [dict map {corner value} $measured {format %.3f $value}]"
  set short 0
  dict for {corner target} $sram_advance {
    if {[dict get $measured $corner] < $target} {
      set short 1
    }
  }
  if {!$short} break
  if {$delays == 6} {
    error "the SRAM clock advance stays short after $delays delay cells"
  }
  set root [tree_root]
  lassign [[$root getInst] getLocation] x y
  insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]] \
    -location [list [um $x] [um $y]] -buffer_name clock_delay_[incr delays] -net_name clock_delay
  estimate_parasitics -placement
}
puts "delay cells above the flop tree: $delays"

# Legalization of the new clock cells
detailed_placement
estimate_parasitics -placement

# Clock reports before repair
proc report_clocks {file} {
  tee -quiet -file $file {report_clock_skew -digits 3}
  set report [open $file a]
  foreach corner {slow fast} {
    puts $report [format "mean flop arrival of clk at %s: %.3f ns" $corner [mean_clock_arrival clk $corner]]
    puts $report [format "mean flop arrival of ring_clk at %s: %.3f ns" $corner [mean_clock_arrival ring_clk $corner]]
  }
  dict for {corner latest} [sram_arrivals] {
    puts $report [format "latest SRAM clock pin at %s: %.3f ns" $corner $latest]
  }
  dict for {corner value} [advance] {
    puts $report [format "SRAM clock advance at %s: %.3f ns" $corner $value]
  }
  close $report
}
report_clocks $out/reports/clocks_built.txt

# Timing repair
repair_timing -setup -repair_tns 100
set before [llength [$block getInsts]]
repair_timing -hold -hold_margin $hold_margin
puts "hold repair: [expr {[llength [$block getInsts]] - $before}] cells added"
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect
check_supplies

# SRAM input hold
proc sram_input_hold {file} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      if {[$mterm getName] in $::sram_clock_pins} continue
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
    }
  }
  set report [open $file w]
  foreach corner {slow fast} {
    set paths [sta::find_timing_paths -path_delay min -to $pins -corner [sta::find_corner $corner] \
      -group_path_count 1 -endpoint_path_count 1]
    foreach path $paths {
      puts $report [format "worst SRAM input hold at %s: %.3f ns at %s" $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $report
}

# Reports and checkpoint
report_clocks $out/reports/clocks.txt
sram_input_hold $out/reports/sram_hold.txt
check_constraints $out/reports/check_setup.txt
report_stage $out
foreach corner {slow fast} {
  tee -quiet -append -file $out/reports/timing.txt "report_worst_slack -max -corner $corner -digits 3"
  tee -quiet -append -file $out/reports/timing.txt "report_worst_slack -min -corner $corner -digits 3"
}
save_stage $out
