# Where the operand file and butterflies lie, and their read wires (CHECK_ODB=db openroad -no_init -exit this)

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {what} {
  puts "FAIL $what"
  incr ::failures
}

proc cells_named {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Butterfly membership
# Flops keep their names. Other cells of a butterfly have no hierarchy in their
# names (ABC's and the repair buffers'), so such a cell counts when it lies on a
# path from one of the butterfly's flops to another.
proc is_loose {inst} {
  set master [$inst getMaster]
  return [expr {[string first . [$inst getName]] < 0 && ![$master isBlock] && ![$master isSequential]}]
}

proc loose_cone {flops forward} {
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
          if {[info exists seen($cell)] || ![is_loose $cell]} continue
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
  foreach cell [loose_cone $flops 0] {
    set behind($cell) 1
  }
  set cells $flops
  foreach cell [loose_cone $flops 1] {
    if {[info exists behind($cell)]} {
      lappend cells $cell
    }
  }
  return $cells
}

# Bounding box and centroid
set parts {opfile u_opfile butterfly0 u_butterfly0 butterfly1 u_butterfly1}
foreach {part name} $parts {
  set cells($part) [expr {$part eq "opfile" ? [cells_named u_engine.$name.*] : [butterfly_cells $name]}]
}

puts [format "%-11s %6s  %-36s %s" part cells "box (um)" "centroid (um)"]
foreach {part name} $parts {
  if {![llength $cells($part)]} {
    fail "no cells of $part (u_engine.$name)"
    continue
  }
  set unplaced 0
  set x_min inf
  set y_min inf
  set x_max -inf
  set y_max -inf
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $cells($part) {
    if {[$inst getPlacementStatus] ni {PLACED LOCKED FIRM FIXED COVER}} {
      incr unplaced
    }
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  if {$unplaced} {
    fail "$unplaced cells of $part are not placed"
  }
  set count [llength $cells($part)]
  set centroid($part) [list [expr {$sum_x / $count / $dbu}] [expr {$sum_y / $count / $dbu}]]
  puts [format "%-11s %6d  (%7.1f %5.1f) (%7.1f %5.1f)  (%7.1f %5.1f)" $part $count \
    [expr {double($x_min) / $dbu}] [expr {double($y_min) / $dbu}] [expr {double($x_max) / $dbu}] [expr {double($y_max) / $dbu}] {*}$centroid($part)]
}

foreach {one other} {opfile butterfly0 opfile butterfly1 butterfly0 butterfly1} {
  if {![info exists centroid($one)] || ![info exists centroid($other)]} continue
  lassign $centroid($one) x1 y1
  lassign $centroid($other) x2 y2
  puts [format "centroid distance %s to %s: %.1f um" $one $other [expr {hypot($x2 - $x1, $y2 - $y1)}]]
}

# Read nets
# Each lane bit runs from its last read multiplexer to the butterfly operand
# flops and the operand select, through any repair buffers. A net counts its
# HPWL, on a routed database too, since dbWire's length reaches Tcl as a bare
# pointer.
proc net_length {net} {
  set box [$net getTermBBox]
  return [list [expr {double([$box dx] + [$box dy]) / $::dbu}] hpwl]
}

set drivers {}
foreach inst [cells_named u_engine.u_opfile.g_read*.u_mux.u_cell] {
  if {[string first g_half [$inst getName]] < 0} {
    lappend drivers $inst
  }
}
set total 0.0
set worst 0.0
set worst_name ""
set kinds {}
foreach inst $drivers {
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set output $iterm
    }
  }
  if {$output eq "" || [set net [$output getNet]] eq "NULL"} {
    fail "[$inst getName] drives no net"
    continue
  }
  set length 0.0
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      lassign [net_length $net] net_part kind
      set length [expr {$length + $net_part}]
      lappend kinds $kind
      foreach other [$net getITerms] {
        set cell [$other getInst]
        if {[$other isInputSignal] && [string match sg13g2_buf_* [[$cell getMaster] getName]]} {
          foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
              lappend next [$pin getNet]
            }
          }
        }
      }
    }
    set front $next
  }
  set total [expr {$total + $length}]
  if {$length > $worst} {
    set worst $length
    set worst_name [$inst getName]
  }
}
if {![llength $drivers]} {
  fail "no read net (no u_engine.u_opfile.g_read*.u_mux.u_cell outside g_half)"
} else {
  puts [format "read nets: %d, length %s, total %.0f um, mean %.1f um, worst %.1f um from %s" \
    [llength $drivers] [join [lsort -unique $kinds] +] $total [expr {$total / [llength $drivers]}] $worst $worst_name]
}

if {$failures} {
  puts "opfile placement: $failures failures"
  exit 1
}
