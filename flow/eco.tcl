# ECO on the routed database: extraction (ECO_STEP=extract), then repair of
# what still fails, reroute of the touched nets and fill (ECO_STEP=repair),
# written over the final database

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

set step $::env(ECO_STEP)
if {$step eq "extract"} {
  # Net names
  # A SPEF node "name:index" reads as an instance pin when an instance has the
  # net's name, so such a net would lose its parasitics: it gets a new name.
  set renamed 0
  foreach net [$block getNets] {
    if {[$block findInst [$net getName]] ne "NULL"} {
      $net rename [$net getName]_net
      incr renamed
    }
  }
  puts "nets renamed apart from instances: $renamed"
  save_stage $final

  # Parasitics
  # Extraction changes the wires it reads, so it runs in a session of its own
  # after the database is saved.
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/$design.spef
  exit
}

# Parasitics
# Sign-off's own extraction of this database where ECO_PARASITICS names its
# folder; else one nominal extraction serves both corners, and the setup margin
# covers the slow corner's larger RC.
foreach corner {slow fast} {
  set spef $out/$design.spef
  if {[info exists ::env(ECO_PARASITICS)]} {
    set spef $::env(ECO_PARASITICS)/[dict get $corners $corner].spef
  }
  read_spef -corner $corner $spef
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
  return $found
}

proc failing {found} {
  dict for {key value} $found {
    if {[string match setup_* $key] && $value < $::eco_setup_margin} { return 1 }
    if {[string match hold_* $key] && $value < 0} { return 1 }
    if {$key in {slew capacitance} && $value > 0} { return 1 }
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

  # Tie cells at the SRAMs
  # A tie cell shared by SRAM pins far apart drives a long wire whose slew
  # breaks the limit, and repair_design leaves constant nets alone; so each
  # stretch of tied pins along an SRAM edge gets tie cells of its own in front
  # of it, one for each value and eight pins.
  set dbu [$block getDbUnitsPerMicron]
  set stretches {}
  set old_ties {}
  set earlier_ties 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni [list [lindex $tie_high 0] [lindex $tie_low 0]]} continue
    if {[string match *_sram_* [$inst getName]]} {
      incr earlier_ties
      continue
    }
    set port [expr {$master eq [lindex $tie_high 0] ? [lindex $tie_high 1] : [lindex $tie_low 1]}]
    set net [[$inst findITerm $port] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {$load eq $inst || ![[$load getMaster] isBlock]} continue
      set box [$iterm getBBox]
      set stretch [expr {int([$box xMin] / ($tie_stretch * $dbu))}]
      dict lappend stretches [list $master $port [$load getName] $stretch] $iterm
    }
    lappend old_ties [list $inst $net]
  }
  set groups {}
  dict for {key iterms} $stretches {
    set iterms [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $iterms]
    for {set first 0} {$first < [llength $iterms]} {incr first 8} {
      lappend groups $key [lrange $iterms $first [expr {$first + 7}]]
    }
  }
  set ties $earlier_ties
  foreach {key iterms} $groups {
    lassign $key master port
    set name ${master}_sram_[incr ties]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set tie_net [odb::dbNet_create $block ${name}_net]
    [$tie findITerm $port] connect $tie_net
    set xs {}
    foreach iterm $iterms {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      $iterm disconnect
      $iterm connect $tie_net
    }
    set macro [[lindex $iterms 0] getInst]
    set box [[lindex $iterms 0] getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set middle [expr {([[$macro getBBox] yMin] + [[$macro getBBox] yMax]) / 2}]
    set offset [expr {round(($macro_halo + 2) * $dbu)}]
    set y [expr {$y > $middle ? $y + $offset : $y - $offset - [[$tie getMaster] getHeight]}]
    $tie setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] $y
    $tie setPlacementStatus PLACED
  }
  set unused 0
  foreach pair $old_ties {
    lassign $pair inst net
    if {[llength [$net getITerms]] == 1} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr unused
    }
  }
  global_connect
  puts "tie cells in front of SRAM pins: [expr {$ties - $earlier_ties}] added, shared tie cells left without loads: $unused"

  # Electrical and timing repair
  # Nets that a repair creates have no parasitics until the next extraction,
  # and the resizer then took buf_1 for long wires (1 ns stages), so the
  # weakest buffers are barred here. With those barred, repair_design took
  # dlygate4sd3_1 as a fanout buffer (1.5 ns a stage), so the delay cells
  # serve hold repair alone.
  set_dont_use [concat $eco_dont_use $delay_cells]
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_cap_margin

  # Drivers over their capacitance limit
  # repair_design judges nets by its own estimates, which kept two buffers in
  # front of distant SRAM pin buffers under the limit that sign-off's
  # extraction puts them over (R8). On that extraction each such driver takes
  # the next larger size of its cell.
  if {[info exists ::env(ECO_PARASITICS)]} {
    sta::redirect_string_begin
    report_check_types -max_capacitance -violators
    set report [sta::redirect_string_end]
    set upsized {}
    foreach line [split $report \n] {
      if {![string match *VIOLATED* $line]} continue
      set inst [[sta::sta_to_db_pin [get_pins [lindex $line 0]]] getInst]
      if {$inst in $upsized} continue
      if {![regexp {^(.*_)(\d+)$} [[$inst getMaster] getName] -> family size]} {
        error "no larger size of [[$inst getMaster] getName] for [$inst getName]"
      }
      set larger ""
      foreach candidate {1 2 4 8 16} {
        if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
          set larger $family$candidate
          break
        }
      }
      if {$larger eq ""} {
        error "no larger size of [[$inst getMaster] getName] for [$inst getName]"
      }
      replace_cell [get_cells [$inst getName]] $larger
      lappend upsized $inst
    }
    puts "drivers over their capacitance limit upsized: [llength $upsized]"
  }

  # remove_buffers stops with GRT-0703 inside an incremental global route, so
  # rebuffer chains are only taken out after the tree.
  # On sign-off's extraction, the buffering moves stopped with RSZ-0074 on a
  # net of the first round that they could not rebuild from its global route
  # (R8), so that round only sizes cells and swaps pins.
  set moves {}
  if {[info exists ::env(ECO_PARASITICS)]} {
    set moves [list -sequence sizeup,swap]
  }
  repair_timing -setup -setup_margin $eco_setup_margin -repair_tns 100 {*}$moves

  # Slow drivers without a larger size
  # Sizing cannot mend a cell of the largest size that drives a long wire: R8
  # ended 0.034 ns short behind a nand3_1 into 51 fF (0.71 ns of slew, 0.61 ns
  # of delay at slow). On sign-off's extraction such a driver on a path under
  # the margin gets a buffer beside it for all its loads.
  if {[info exists ::env(ECO_PARASITICS)]} {
    set slow_nets {}
    set paths [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin]
    foreach path_end $paths {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_driver] || [$pin is_top_level_port]} continue
        if {[get_property $pin slew_max] < $eco_driver_slew} continue
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {[$net getSigType] eq "CLOCK" || [$net isDoNotTouch]} continue
        if {![regexp {^(.*_)(\d+)$} [[[$iterm getInst] getMaster] getName] -> family size]} continue
        set larger 0
        foreach candidate {2 4 8 16} {
          if {$candidate > $size && [[ord::get_db] findMaster $family$candidate] ne "NULL"} {
            set larger 1
          }
        }
        if {!$larger && [$net getName] ni $slow_nets} {
          lappend slow_nets [$net getName]
        }
      }
    }

    # Paths hold pointers into the timing graph, so the buffers go in after the walk.
    set prefix [file tail $out]_driver
    set count 0
    foreach name $slow_nets {
      set net [$block findNet $name]
      lassign [[[$net getFirstOutput] getInst] getLocation] x y
      insert_buffer -buffer_cell $eco_driver_buffer -net [get_nets $name] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name ${prefix}_$count -net_name ${prefix}_${count}_net
      incr count
    }
    puts "slow drivers without a larger size buffered: $count ([join $slow_nets {, }])"
  }
  unset_dont_use $delay_cells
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
  detailed_route -output_drc $out/reports/drc.rpt -verbose 1

  # Rerouted long nets can break antenna rules again, so diodes and another
  # detailed route follow until they pass.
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

  extract_parasitics -ext_model_file $extraction_rules
  write_spef $out/$design.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$design.spef
  }
  set file [open $out/reports/violations.txt a]
  puts $file "after, nominal extraction: [violations]"
  close $file
} else {
  puts "nothing to repair"
}
