# Clock trees: flops and clock gates by the tree builder, SRAMs on an early
# spine (CTS_STEP=tree), then timing repair on the built trees (CTS_STEP=repair)

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
set step $::env(CTS_STEP)
file mkdir $out/reports

if {$step eq "repair"} {
  set ::clock_tree_built 1
}
load_design $::env(CTS_IN) $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set clock_net [$block findNet clk]

# Clock wire estimate
# The platform estimates clock wires at four times the resistance of Metal4 and
# Metal5, where the router takes the long clock nets. On R8's final database the
# trunk into the band read 0.56 ns on that estimate and 0.29 ns on sign-off's
# extraction, so the balancing below evened out wire delay that was not there:
# the flip-flop skew read 0.248 ns here and 0.433 ns on the extraction. With
# Metal4's RC the estimate read 0.397 ns there.
foreach corner [dict keys $corners] {
  set_wire_rc -clock -layer $clock_estimate_layer -corner $corner
}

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

proc sram_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach name $::sram_clock_pins {
      if {[$inst findITerm $name] ne "NULL"} {
        lappend pins [$inst findITerm $name]
      }
    }
  }
  return $pins
}

# Clock gate above a clock pin, through clock buffers; empty below the free tree
proc branch_gate {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {$master eq $::clock_gate_cell} {
      return $inst
    }
    if {$master ni $::clock_buffers} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

# Slow arrival of clk at a pin in ns, empty where clk does not reach
proc pin_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $arrivals clk slow]} {
    return ""
  }
  return [expr {[dict get $arrivals clk slow] * 1e9}]
}

# Mean slow arrival of the flops behind each clock gate (kind gate) or on each
# clock net (kind leaf), less the mean flop, in ns
proc flop_offsets {kind} {
  lassign [::clock_arrival::measure clk] name pins means
  set mean [expr {[dict get $means slow] * 1e9}]
  set sums {}
  set counts {}
  foreach {pin corners} $pins {
    set iterm [sta::sta_to_db_pin [get_pins $pin]]
    if {$kind eq "gate"} {
      set group [branch_gate $iterm]
      if {$group eq ""} continue
    } else {
      set group [$iterm getNet]
    }
    dict incr counts $group
    set sum [expr {[dict exists $sums $group] ? [dict get $sums $group] : 0.0}]
    dict set sums $group [expr {$sum + [dict get $corners slow] * 1e9}]
  }
  return [dict map {group sum} $sums {expr {$sum / [dict get $counts $group] - $mean}}]
}

# One buffer more between a clock net's driver and the given loads
proc delay_loads {loads name} {
  set net [[lindex $loads 0] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  lassign [[$driver getInst] getLocation] x y
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $::clock_balance_buffer -load_pins $pins \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  set net [$driver getNet]
  $net setSigType CLOCK
  foreach iterm [$net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] getName] eq $::clock_balance_buffer} {
      [[$load findITerm X] getNet] setSigType CLOCK
    }
  }
}

# Each pin moves to the clock net of its own branch within reach whose driver
# arrives closest to the pin's arrival less its lateness (pairs of pin and ns)
proc retap {moves} {
  set candidates {}
  foreach net [$::block getNets] {
    if {[$net getSigType] ne "CLOCK" || [string match sram_clock* [$net getName]]} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || [llength $loads] == 0 || [llength $loads] >= $::clock_cluster_size} continue
    if {![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} continue
    set arrival [pin_arrival $driver]
    if {$arrival eq ""} continue
    lassign [[$driver getInst] getLocation] x y
    lappend candidates [list $net $x $y $arrival [branch_gate [lindex $loads 0]] [llength $loads]]
  }
  set moved 0
  foreach move $moves {
    lassign $move iterm lateness
    set arrival [pin_arrival $iterm]
    set target [expr {$arrival - $lateness}]
    set branch [branch_gate $iterm]
    lassign [[$iterm getInst] getLocation] x y
    set best ""
    set best_error $lateness
    foreach candidate $candidates {
      lassign $candidate net net_x net_y net_arrival net_branch loads
      if {$net eq [$iterm getNet] || $net_branch ne $branch || $loads >= $::clock_cluster_size} continue
      if {abs($net_x - $x) + abs($net_y - $y) > $::clock_retap_reach * $::dbu} continue
      # Nets below the pin itself arrive after it; keeping clear of them
      # keeps the tree free of loops.
      if {$net_arrival > $arrival - 0.05} continue
      if {abs($net_arrival - $target) < $best_error} {
        set best $net
        set best_error [expr {abs($net_arrival - $target)}]
      }
    }
    if {$best eq ""} continue
    puts [format "%s/%s from %s to %s, %.3f ns late" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
      [[$iterm getNet] getName] [$best getName] $lateness]
    $iterm disconnect
    $iterm connect $best
    set index [lsearch -exact -index 0 $candidates $best]
    lset candidates $index 5 [expr {[lindex $candidates $index 5] + 1}]
    incr moved
  }
  return $moved
}

# Latest arrival over the SRAM clock pins, per corner
proc sram_arrivals {} {
  sta::worst_slack_cmd max
  set latest {}
  foreach iterm [sram_pins] {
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

# Mean flop arrival less the latest SRAM pin, per corner
proc advance {} {
  set found {}
  dict for {corner latest} [sram_arrivals] {
    dict set found $corner [expr {[mean_clock_arrival clk $corner] - $latest}]
  }
  return $found
}

proc report_clocks {file} {
  tee -quiet -file $file {report_clock_skew -digits 3}
  set report [open $file a]
  foreach corner {slow fast} {
    foreach clock {clk ring_clk} {
      lassign [::clock_arrival::measure $clock] name pins means
      set times [lmap {pin corners} $pins {expr {[dict get $corners $corner] * 1e9}}]
      set earliest [tcl::mathfunc::min {*}$times]
      set latest [tcl::mathfunc::max {*}$times]
      puts $report [format "%s flops at %s: %.3f to %.3f ns, mean %.3f ns, spread %.3f ns" $clock $corner \
        $earliest $latest [expr {[dict get $means $corner] * 1e9}] [expr {$latest - $earliest}]]
    }
  }
  dict for {corner latest} [sram_arrivals] {
    puts $report [format "latest SRAM clock pin at %s: %.3f ns" $corner $latest]
  }
  dict for {corner value} [advance] {
    puts $report [format "SRAM clock advance at %s: %.3f ns" $corner $value]
  }
  set buffers 0
  set delays 0
  foreach inst [$::block getInsts] {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [[$output getNet] getSigType] ne "CLOCK"} continue
    if {[[$inst getMaster] getName] in $::delay_cells} {
      incr delays
    } else {
      incr buffers
    }
  }
  puts $report "clock buffers: $buffers, delay cells: $delays"
  close $report
}

if {$step eq "tree"} {
  # SRAM clock pins
  # They leave clk before the tree is built, so that the tree builder balances
  # the flops alone; a spine of their own clocks them early.
  set sram_net [odb::dbNet_create $block sram_clock]
  $sram_net setSigType CLOCK
  set moved 0
  foreach iterm [sram_pins] {
    if {[$iterm getNet] ne $clock_net} continue
    $iterm disconnect
    $iterm connect $sram_net
    incr moved
  }
  puts "SRAM clock pins moved off clk: $moved"

  # Flop and ring trees
  set gate_clustering {}
  if {$clock_gate_cluster_diameter ne ""} {
    set gate_clustering [list -macro_clustering_size $clock_gate_cluster_size \
      -macro_clustering_max_diameter $clock_gate_cluster_diameter]
  }
  clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
    -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter {*}$gate_clustering \
    -distance_between_buffers $clock_buffer_distance -apply_ndr none
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  repair_clock_nets

  # Gated branches
  # The tree builder balances the branches behind clock gates only coarsely.
  # In R5 the loader's sample registers arrived 0.35 ns before the mean flop,
  # which broke the skew limit of the port registers, and some operand-file
  # entries as early; in R6 seven gates ended 0.14 to 0.18 ns late. Each round
  # puts one more buffer behind every clock gate whose flops are still early on
  # average, and moves the clock pin of every late one to an earlier net.
  set gate_buffers 0
  set gate_moves 0
  for {set round 1} {$round <= 6} {incr round} {
    estimate_parasitics -placement
    set early {}
    set late {}
    dict for {gate offset} [flop_offsets gate] {
      if {$offset < -$clock_balance_threshold} {
        lappend early $gate
      } elseif {$clock_gate_retap && $offset > $clock_balance_threshold} {
        lappend late [list [$gate findITerm CLK] $offset]
      }
    }
    set moved [retap $late]
    incr gate_moves $moved
    if {[llength $early] == 0 && $moved == 0} break
    # insert_buffer stopped with EST-0104 right after clock pins had moved.
    estimate_parasitics -placement
    foreach gate $early {
      set loads [lsearch -all -inline -not [[[$gate findITerm GCLK] getNet] getITerms] [$gate findITerm GCLK]]
      delay_loads $loads gate_balance_[incr gate_buffers]
    }
  }
  puts "buffers behind early clock gates: $gate_buffers, late clock gates moved: $gate_moves"

  # Leaf nets
  # The free tree hangs a few flops straight on branch nets of 300 to 800 um,
  # a level early, and a few leaf buffers at the far end of such nets, late.
  # Flops on an early net get a buffer in front, and the driver of a late net
  # moves to an earlier net nearby.
  set leaf_buffers 0
  set leaf_moves 0
  for {set round 1} {$clock_leaf_balance && $round <= 6} {incr round} {
    estimate_parasitics -placement
    set early {}
    set late {}
    dict for {net offset} [flop_offsets leaf] {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      if {$driver eq ""} continue
      if {$offset < -$clock_balance_threshold} {
        lappend early $net
      } elseif {$offset > $clock_balance_threshold && [[$driver getInst] findITerm A] ne "NULL"} {
        lappend late [list [[$driver getInst] findITerm A] $offset]
      }
    }
    set moved [retap $late]
    incr leaf_moves $moved
    if {[llength $early] == 0 && $moved == 0} break
    estimate_parasitics -placement
    foreach net $early {
      set flops {}
      foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" && [$iterm isInputSignal]} {
          lappend flops $iterm
        }
      }
      delay_loads $flops leaf_balance_[incr leaf_buffers]
    }
  }
  puts "buffers in front of early leaves: $leaf_buffers, late leaves moved: $leaf_moves"

  # SRAM spine
  # Buffers every few hundred um along the middle of the band, from the clk pin
  # east; each SRAM takes a leaf buffer in front of its pins from the nearest one.
  set groups {}
  foreach iterm [$sram_net getITerms] {
    dict lappend groups [$iterm getInst] $iterm
  }
  set south_y {}
  set north_y {}
  set east_pin 0.0
  dict for {macro iterms} $groups {
    set box [[lindex $iterms 0] getBBox]
    set pin_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set macro_box [$macro getBBox]
    if {$pin_y > [um [expr {([$macro_box yMin] + [$macro_box yMax]) / 2}]]} {
      lappend south_y $pin_y
    } else {
      lappend north_y $pin_y
    }
    foreach iterm $iterms {
      set east_pin [expr {max($east_pin, [um [[$iterm getBBox] xMax]])}]
    }
  }
  set band_middle [expr {([tcl::mathfunc::max {*}$south_y] + [tcl::mathfunc::min {*}$north_y]) / 2}]

  set core_left [um [[$block getCoreArea] xMin]]
  set stations [expr {int(ceil(($east_pin - $core_left) / $sram_spine_step))}]
  set spine {}
  set input $clock_net
  for {set index 0} {$index < $stations} {incr index} {
    set net [odb::dbNet_create $block sram_clock_$index]
    $net setSigType CLOCK
    set x [expr {$core_left + ($index + 0.5) * $sram_spine_step}]
    add_buffer $sram_spine_buffer sram_clock_spine_$index $x $band_middle $input $net
    lappend spine [list $x $net]
    set input $net
  }

  dict for {macro iterms} $groups {
    set xs {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
    set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
    set box [[lindex $iterms 0] getBBox]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set y [expr {$y < $band_middle ? $y + $macro_halo + 2 : $y - $macro_halo - 4}]
    set distances [lmap station $spine {list [expr {abs([lindex $station 0] - $x)}] [lindex $station 1]}]
    set nearest [lindex [lsort -real -index 0 $distances] 0 1]
    set name [string map {. _} [$macro getName]]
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

  # Port budgets now count from the tree's mean arrival, so the constraints are
  # read again.
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
  estimate_parasitics -placement

  # SRAM clock advance
  # While it is short at either corner, a delay cell goes in above the flop
  # tree's root, where every flop shares it.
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
    foreach iterm [$clock_net getITerms] {
      if {![string match sram_clock_spine_* [[$iterm getInst] getName]]} {
        set root $iterm
      }
    }
    lassign [[$root getInst] getLocation] x y
    insert_buffer -buffer_cell $clock_delay_cell -load_pins [get_pins [[$root getInst] getName]/[[$root getMTerm] getName]] \
      -location [list [um $x] [um $y]] -buffer_name clock_delay_[incr delays] -net_name clock_delay
    estimate_parasitics -placement
  }
  puts "delay cells above the flop tree: $delays"

  # Legalization and checkpoint
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  report_clocks $out/reports/tree.txt
  write_db $out/tree.odb
} else {
  set_dont_use $delay_cells
  set_max_transition $flow_max_slew [current_design]
  estimate_parasitics -placement
  report_clocks $out/reports/clocks_before_repair.txt

  # Clock nets above the fanout limit
  # The tree builder leaves a few gated roots driving 16 or 32 cluster buffers;
  # each group of nearby loads gets a copy of the driver.
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } else {
        lassign [[$iterm getInst] getLocation] x y
        lappend loads [list $x $y $iterm]
      }
    }
    if {$driver eq "" || [llength $loads] <= $clock_cluster_size} continue
    set groups [expr {int(ceil(double([llength $loads]) / $clock_cluster_size))}]
    set size [expr {int(ceil(double([llength $loads]) / $groups))}]
    set loads [lsort -integer -index 0 $loads]
    set master [[[$driver getInst] getMaster] getName]
    for {set first 0} {$first < [llength $loads]} {incr first $size} {
      set group [lrange $loads $first [expr {$first + $size - 1}]]
      set name [$net getName]_split_[incr split]
      set branch [odb::dbNet_create $block ${name}_net]
      $branch setSigType CLOCK
      set x [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / [llength $group] / $dbu}]
      set y [expr {[tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / [llength $group] / $dbu}]
      add_buffer $master $name $x $y $net $branch
      foreach load $group {
        set iterm [lindex $load 2]
        $iterm disconnect
        $iterm connect $branch
      }
    }
  }
  puts "clock buffers added for the fanout limit: $split"

  # Scan enable tree
  # scan_en and test_mode switch in shift mode, but func's case analysis hides
  # their nets from repair_design, so we lift it while their trees are built.
  unset_case_analysis [get_ports {scan_en test_mode}]
  estimate_parasitics -placement
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  set_case_analysis 0 [get_ports {scan_en test_mode}]
  global_connect
  estimate_parasitics -placement

  # Timing repair
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
  if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
  }
  set before [llength [$block getInsts]]
  unset_dont_use $delay_cells
  repair_timing -hold -hold_margin $hold_margin
  set_dont_use $delay_cells
  puts "hold repair: [expr {[llength [$block getInsts]] - $before}] cells added"
  detailed_placement
  estimate_parasitics -placement

  # Hold buffers on paths shared with setup-critical ones and the legalizer's
  # moves cost setup again, so a second round follows on the legal placement.
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
  if {[remove_rebuffer_chains] > 0} {
    estimate_parasitics -placement
    repair_timing -setup -setup_margin $cts_setup_margin -repair_tns 100
  }
  detailed_placement
  check_placement -verbose
  estimate_parasitics -placement
  global_connect
  check_supplies

  # SRAM input hold
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set mterm [$iterm getMTerm]
      if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
      lappend pins [get_pins [$inst getName]/[$mterm getName]]
    }
  }
  set report [open $out/reports/sram_hold.txt w]
  foreach corner {slow fast} {
    foreach path [sta::find_timing_paths -path_delay min -to $pins -scenes $corner \
        -group_path_count 1 -endpoint_path_count 1] {
      puts $report [format "worst SRAM input hold at %s: %.3f ns at %s" $corner \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
  close $report

  # Reports and checkpoint
  report_clocks $out/reports/clocks.txt
  check_constraints $out/reports/check_setup.txt
  report_stage $out
  report_corners $out/reports/timing.txt
  save_stage $out
}
