# Floorplan and scan targets of a Katabatic-CIR database (CHECK_ODB=file openroad -exit this)

source flow/settings.tcl
read_liberty [cell_liberty slow]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# Starting utilization
set macro_area 0.0
foreach inst $macros {
  set master [$inst getMaster]
  set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set property [odb::dbDoubleProperty_find $block starting_cell_area]
if {$property eq "NULL"} {
  verdict 0 "starting utilization: the database does not record its starting cell area"
} else {
  set utilization [expr {100 * ([$property getValue] + $macro_area) / ($core_width * $core_height)}]
  verdict [expr {abs($utilization - 53.0) <= 0.5}] [format "starting utilization %.2f%% (53 +- 0.5)" $utilization]
}

# Outline
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set aspect [expr {$die_width / $die_height}]
verdict [expr {abs($aspect - 4.0) <= 0.01}] [format "die %.2f x %.2f um, aspect %.3f (4:1)" $die_width $die_height $aspect]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
  [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
verdict [expr {[tcl::mathfunc::min {*}$margins] >= 15.0 && [tcl::mathfunc::max {*}$margins] <= 30.0}] \
  "core margins [lmap margin $margins {format %.2f $margin}] um (about 20)"

# Macros: strips, orientation and halos
# A macro belongs to the south strip when it touches the core's bottom edge and
# to the north strip when it touches the top edge; its signal pins must face the
# band between the strips.
verdict [expr {[llength $macros] == 8}] "[llength $macros] macros (8)"
proc pin_centre_y {inst} {
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} continue
    set box [$iterm getBBox]
    set sum [expr {$sum + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  return [expr {$sum / $count}]
}
set south {}
set north {}
foreach inst $macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0}]
  if {[$box yMin] == [$core yMin]} {
    lappend south $inst
    verdict [expr {[pin_centre_y $inst] > $middle}] "$name in the south strip, [$inst getOrient], pins face north"
  } elseif {[$box yMax] == [$core yMax]} {
    lappend north $inst
    verdict [expr {[pin_centre_y $inst] < $middle}] "$name in the north strip, [$inst getOrient], pins face south"
  } else {
    verdict 0 "$name is flush with neither the south nor the north core edge"
  }
  set halo [$inst getHalo]
  set widths [expr {$halo eq "NULL" ? {} : [list [$halo xMin] [$halo yMin] [$halo xMax] [$halo yMax]]}]
  verdict [expr {[llength $widths] && [tcl::mathfunc::min {*}$widths] > 0}] \
    "$name halo [lmap width $widths {format %.1f [um $width]}] um"
  verdict [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name fixed ([$inst getPlacementStatus])"
}
verdict [expr {[llength $south] == 4 && [llength $north] == 4}] "strips of [llength $south] (south) and [llength $north] (north) macros"

proc by_x {a b} {
  return [expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}]
}
proc name_of {inst} {
  return [$inst getName]
}
set south [lsort -command by_x $south]
set north [lsort -command by_x $north]
set south_names [lmap inst $south {name_of $inst}]
set north_names [lmap inst $north {name_of $inst}]
verdict [expr {[llength [lsearch -all -not $south_names *bank*]] == 0}] \
  "south strip west to east: $south_names"
verdict [expr {[string match *code* [lindex $north_names 0]] && [string match *cir* [lindex $north_names 1]] &&
  [string match *cir* [lindex $north_names 2]] && [string match *code* [lindex $north_names 3]]}] \
  "north strip west to east: $north_names"
foreach strip [list $south $north] {
  if {![llength $strip]} continue
  set west [[[lindex $strip 0] getBBox] xMin]
  set east [[[lindex $strip end] getBBox] xMax]
  verdict [expr {$west == [$core xMin] && $east == [$core xMax]}] \
    "strip of [name_of [lindex $strip 0]] flush with the west and east core edges"
}

# Cells within a halo
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set zone [$macro getBBox]
    set halo [$macro getHalo]
    if {$halo eq "NULL"} continue
    if {[$box xMax] > [$zone xMin] - [$halo xMin] && [$box xMin] < [$zone xMax] + [$halo xMax] &&
        [$box yMax] > [$zone yMin] - [$halo yMin] && [$box yMin] < [$zone yMax] + [$halo yMax]} {
      incr intruders
      break
    }
  }
}
verdict [expr {$intruders == 0}] "$intruders cells inside a macro or its halo"

# Pin sides
# Samples between bank1 and bank2 on the south edge, the CIR stream and irq
# between cir0 and cir1 on the north edge, everything else on the west edge.
proc channel {strip} {
  return [list [[[lindex $strip 1] getBBox] xMax] [[[lindex $strip 2] getBBox] xMin]]
}
if {[llength $south] != 4 || [llength $north] != 4} {
  verdict 0 "pin sides not checked: the strips are incomplete"
} else {
  set south_channel [channel $south]
  set north_channel [channel $north]
  set band [list [[[lindex $south 0] getBBox] yMax] [[[lindex $north 0] getBBox] yMin]]
  set misplaced {}
  set count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr count
    set boxes [concat {*}[lmap bpin [$bterm getBPins] {$bpin getBoxes}]]
    if {![llength $boxes]} {
      lappend misplaced "$name (unplaced)"
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set layer [[$box getTechLayer] getRoutingLevel]
    if {$layer > [[$tech findLayer $top_signal_layer] getRoutingLevel]} {
      lappend misplaced "$name (on [[$box getTechLayer] getName])"
    } elseif {[string match smp_* $name]} {
      if {[$box yMin] != [$die yMin] || $x < [lindex $south_channel 0] || $x > [lindex $south_channel 1]} {
        lappend misplaced $name
      }
    } elseif {[string match cir_* $name] || $name eq "irq"} {
      if {[$box yMax] != [$die yMax] || $x < [lindex $north_channel 0] || $x > [lindex $north_channel 1]} {
        lappend misplaced $name
      }
    } elseif {[$box xMin] != [$die xMin] || $y < [lindex $band 0] || $y > [lindex $band 1]} {
      lappend misplaced $name
    }
  }
  verdict [expr {[llength $misplaced] == 0}] "pin sides of $count pins: [llength $misplaced] misplaced [lrange $misplaced 0 9]"
}

# Scan flops
set flops [all_registers -edge_triggered -cells]
set plain [lsearch -all -inline -not [lmap flop $flops {get_property $flop ref_name}] sg13g2_sdf*]
verdict [expr {[llength $flops] > 0 && [llength $plain] == 0}] \
  "[llength $flops] flops, [llength $plain] without scan [lsort -unique $plain]"

# Routing layers
set top_level [[$tech findLayer $top_signal_layer] getRoutingLevel]
verdict [expr {[$block getMaxRoutingLayer] == $top_level}] \
  "top routing layer [[$tech findRoutingLayer [$block getMaxRoutingLayer]] getName] ($top_signal_layer)"
set above 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "TopMetal2"} {
        incr above
      }
    }
  }
}
verdict [expr {$above == 0}] "$above supply shapes on TopMetal2 (none)"

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
