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
# The die and core are the outline delivered to chip integration, frozen with
# the RTL, and must not move with the netlist.
set die [$block getDieArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set frozen_die [list [expr {round(3577.92 * $dbu)}] [expr {round(895.86 * $dbu)}]]
verdict [expr {[$die xMin] == 0 && [$die yMin] == 0 && [list [$die dx] [$die dy]] eq $frozen_die}] \
  [format "die %.2f x %.2f um at the origin (frozen 3577.92 x 895.86, aspect %.3f)" $die_width $die_height \
  [expr {$die_width / $die_height}]]
set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
  [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
set frozen_margins [list [expr {round(20.16 * $dbu)}] [expr {round(22.68 * $dbu)}] \
  [expr {round(20.16 * $dbu)}] [expr {round(22.68 * $dbu)}]]
verdict [expr {$margins eq $frozen_margins}] \
  "core margins west, south, east, north [lmap margin $margins {format %.2f [um $margin]}] um (frozen 20.16, 22.68)"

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

# Pins
# Centres in um, as the integration notes publish them: samples on the south
# edge, the CIR stream and irq on the north edge, the rest in two groups on the
# west edge.
set pin_ranges {
  {smp_* south Metal4 1699.68 1825.44}
  {cir_* north Metal4 1777.44 1841.76}
  {irq north Metal4 1777.44 1841.76}
  {clk west Metal3 728.70 742.14}
  {scan_in* west Metal3 728.70 742.14}
  {scan_out* west Metal3 728.70 742.14}
  {* west Metal3 438.90 457.38}
}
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
  set layer [[$box getTechLayer] getName]
  set found 0
  foreach range $pin_ranges {
    lassign $range pattern edge range_layer from to
    if {![string match $pattern $name]} continue
    set found 1
    set position [expr {$edge in {south north} ? $x : $y}]
    set on_edge [dict get [dict create south [expr {[$box yMin] == [$die yMin]}] \
      north [expr {[$box yMax] == [$die yMax]}] west [expr {[$box xMin] == [$die xMin]}]] $edge]
    if {!$on_edge || $layer ne $range_layer || $position < round($from * $dbu) || $position > round($to * $dbu)} {
      lappend misplaced "$name ($edge $layer [format %.2f [um $position]])"
    }
    break
  }
  if {!$found} {
    lappend misplaced "$name (no published range)"
  }
}
verdict [expr {$count == 240 && [llength $misplaced] == 0}] \
  "$count signal pins (240) in the published ranges: [llength $misplaced] outside [lrange $misplaced 0 9]"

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
