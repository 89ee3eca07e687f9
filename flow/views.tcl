# Hand-off views of the final database for chip integration

source flow/common.tcl
source flow/backend_settings.tcl
set_thread_count 2
set out $::env(STAGE_OUT)
set odb $::env(FINAL_ODB)

# Sign-off's extraction, with every net found in the database
proc read_parasitics {corner} {
  set spef $::env(VIEW_PARASITICS)/[dict get $::corners $corner].spef
  if {![file exists $spef]} {
    error "no parasitics file $spef"
  }
  tee -quiet -variable log "read_spef -corner $corner $spef"
  set warnings [regexp -all -line {^\[WARNING [A-Z]+-\d+\]} $log]
  if {$warnings} {
    puts $log
    error "$spef: $warnings warnings while reading the parasitics"
  }
}

set step $::env(VIEW_STEP)
if {$step eq "timing"} {
  # One corner a session: a fast model written with all corners loaded gave
  # cir_tvalid 3.36 ns from the clock against 1.52 ns alone, which would hide
  # hold misses at the top.
  set corner $::env(VIEW_CORNER)
  define_corners $corner
  read_liberty -corner $corner [cell_liberty $corner]
  foreach sram $srams {
    read_liberty -corner $corner [sram_liberty $sram $corner]
  }
  read_db $odb
  read_parasitics $corner

  # VIEW_SDC is a copy of the constraints in the build folder without
  # set_driving_cell, which write_timing_model would count into every arc.
  set ::clock_tree_built 1
  read_constraints $::env(VIEW_SDC)
  write_timing_model -scene $corner -library_name ${design}_[dict get $corners $corner] \
    -cell_name $design $out/${design}_$corner.lib

} elseif {$step eq "constraints"} {
  # The port budgets count from the registers' mean clock arrival, so the
  # reference pins are chosen on the routed database at every corner.
  set mode $::env(VIEW_MODE)
  read_libraries
  read_db $odb
  foreach corner [dict keys $corners] {
    read_parasitics $corner
  }
  set ::clock_tree_built 1
  read_constraints constraints/$mode.sdc
  write_sdc -no_timestamp $out/${design}_$mode.sdc

} elseif {$step eq "physical"} {
  read_db $odb
  set block [ord::get_db_block]

  # Layers of the supply pins alone
  # With -bloat_occupied_layers the abstract obstructs the whole of every layer
  # that holds a shape, the TopMetal1 straps too, which would keep the top's
  # vias off the supply pins. A layer whose only shapes are these pins gets no
  # obstruction.
  proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set pin_shapes {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict lappend pin_shapes [[$box getTechLayer] getName] [list [$bterm getName] {*}[corners $box]]
      }
    }
  }
  set master_layers {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL"} {
          dict set master_layers [[$box getTechLayer] getName] 1
        }
      }
      foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} {
              dict set master_layers [[$box getTechLayer] getName] 1
            }
          }
        }
      }
    }
  }
  set decoder [odb::dbWireDecoder]
  set open_layers {}
  dict for {layer pins} $pin_shapes {
    if {[dict exists $master_layers $layer]} continue
    set straps {}
    set wires 0
    foreach net [$block getNets] {
      foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend straps [list [$net getName] {*}[corners $box]]
          }
        }
      }
      set wire [$net getWire]
      if {$wire eq "NULL"} continue
      $decoder begin $wire
      while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
        set wire_layer [$decoder getLayer]
        if {$wire_layer ne "NULL" && [$wire_layer getName] eq $layer} {
          incr wires
        }
      }
    }
    if {$wires == 0 && [lsort -unique $straps] eq [lsort -unique $pins]} {
      lappend open_layers $layer
    }
  }
  if {![llength $open_layers]} {
    error "every layer of the supply pins holds other shapes too"
  }
  puts "layers of the supply pins alone: $open_layers"

  # The bloated obstructions end at the outermost shape, 4 um short of the right
  # edge, so each is widened to the whole outline.
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set outline [lmap value [corners $die] {format %.3f [expr {double($value) / $dbu}]}]
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  set file [open $out/$design.lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set dropped {}
  set obstruction 0
  set skip 0
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set obstruction 1
    } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
      set obstruction 0
      set skip 0
    } elseif {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      set skip [expr {$layer in $open_layers}]
      if {$skip} {
        lappend dropped $layer
      }
    } elseif {$obstruction && [regexp {^(\s*)RECT\M} $line -> indent]} {
      set line "${indent}RECT $outline ;"
    }
    if {!$skip} {
      lappend kept $line
    }
  }
  if {[lsort $dropped] ne [lsort $open_layers]} {
    error "abstract LEF: obstructions on $open_layers expected, found on $dropped"
  }
  set file [open $out/$design.lef w]
  puts -nonewline $file [join $kept \n]
  close $file

  # Netlists
  # Filler cells stay in the netlist with supplies only.
  write_verilog -remove_cells $fill_cells $out/$design.v
  write_verilog -include_pwr_gnd $out/${design}_power.v

} else {
  error "unknown VIEW_STEP $step"
}
