# Operand file cells and read timing (CHECK_ODB=file [CHECK_SPEF_DIR=folder] [CHECK_CORNER=slow|fast] openroad -no_init -exit this)

source flow/common.tcl
set_thread_count 4
set failures 0

proc verdict {ok what} {
  if {!$ok} {
    puts "FAIL $what"
    incr ::failures
  }
}

# Corners
# CHECK_CORNER keeps the session to one corner. Some derived figures can mix
# corners when a session holds several; for these slacks a session a corner has
# given the same figures to the femtosecond, on SPEF and on estimates.
set checks {max slow max fast min fast}
if {[info exists ::env(CHECK_CORNER)]} {
  set only $::env(CHECK_CORNER)
  if {$only ni {slow fast}} {
    puts "FAIL CHECK_CORNER is $only, not slow or fast"
    exit 1
  }
  set selected {}
  foreach {check corner} $checks {
    if {$corner eq $only} {
      lappend selected $check $corner
    }
  }
  set checks $selected
}
set timed_corners {}
foreach {check corner} $checks {
  if {$corner ni $timed_corners} {
    lappend timed_corners $corner
  }
}

read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# A clock tree, when there is one, takes every standard cell's clock pin off the
# clk port's net; SRAM clock pins may stay on it.
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$iterm getInst] isBlock]} {
    incr direct
  }
}
set clock_tree_built [expr {$direct == 0}]
set_parasitics
read_constraints constraints/func.sdc

# Extracted parasitics of a routed database, one SPEF a corner, else estimates
# The SPEF reader only warns about names that it cannot find, so any warning
# fails the report.
if {[info exists ::env(CHECK_SPEF_DIR)]} {
  foreach corner $timed_corners {
    set spef $::env(CHECK_SPEF_DIR)/[dict get $corners $corner].spef
    if {![file exists $spef]} {
      puts "FAIL no parasitics file $spef"
      exit 1
    }
    if {[catch {tee -variable log "read_spef -corner $corner $spef"}]} {
      puts "FAIL $spef cannot be read"
      exit 1
    }
    set warnings [regexp -all -line {^\[(WARNING|ERROR) } $log]
    verdict [expr {$warnings == 0}] "$warnings warnings while reading $spef"
  }
  set source "extracted from $::env(CHECK_SPEF_DIR), one SPEF a corner"
} else {
  estimate_parasitics -placement
  set source "ESTIMATED from placement, no CHECK_SPEF_DIR given"
}
puts "parasitics $source; clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"

# Named cells
# The multiplexers, clock gates and flip-flops keep their instance names under
# u_engine.u_opfile; the class follows the generate block in the name.
# OpenDB keeps the brackets of these names escaped.
proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

set prefix u_engine.u_opfile.
set classes {storage "clock gates" "write selection" "read multiplexers" "decode/buffers"}
set unclassified {}
set multiplexers 0
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {![string match $prefix* $name]} continue
  set local [string range $name [string length $prefix] end]
  set master [$inst getMaster]
  if {[$master getName] eq $clock_gate_cell} {
    set class "clock gates"
  } elseif {[$master isSequential]} {
    set class storage
  } elseif {[regexp {^g_read\[} $local]} {
    set class "read multiplexers"
  } elseif {[regexp {^(g_group\[|g_half\[\d+\]\.g_entry\[\d+\]\.g_bit\[)} $local]} {
    set class "write selection"
  } else {
    lappend unclassified $name
    continue
  }
  if {[string match sg13g2_mux* [$master getName]]} {
    incr multiplexers
  }
  set in_file($inst) $class
}
verdict [expr {[array size in_file] > 0}] "no instance named $prefix*"
verdict [expr {$multiplexers > 0}] "no multiplexer cell (sg13g2_mux*) named $prefix*"
verdict [expr {[llength $unclassified] == 0}] \
  "[llength $unclassified] cells named $prefix* fit no class: [lrange $unclassified 0 4]"

# Unnamed cells
# Synthesis and repair leave the lane-hit decode and the buffers without a
# hierarchical name. We add an unnamed combinational cell (not a flip-flop,
# clock gate, macro or tie cell) when all loads of its outputs are operand file
# cells, named or already added, walking back from their data, select and
# enable pins. Clock and scan pins are not followed, so the clock tree and the
# scan enable tree stay out. The walk stops at flip-flops and ports only, so
# logic of the sequencer whose only loads are in the file counts as the file's.
set scan_pins {SCD SCE}
set tie_cells [list [lindex $tie_high 0] [lindex $tie_low 0]]
set candidates [dict create]

proc add_drivers {inst} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getSigType] eq "CLOCK"} continue
    if {[[$iterm getMTerm] getName] in $::scan_pins} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    foreach other [$net getITerms] {
      if {[$other isOutputSignal] && ![info exists ::in_file([$other getInst])]} {
        dict set ::candidates [$other getInst] 1
      }
    }
  }
}

proc belongs {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [$master getType] ne "CORE"} {
    return 0
  }
  if {[$master getName] in [concat $::clock_gate_cell $::tie_cells]} {
    return 0
  }
  if {[string match $::prefix* [plain_name $inst]]} {
    return 0
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      if {![info exists ::in_file([$load getInst])]} {
        return 0
      }
      incr loads
    }
  }
  return [expr {$loads > 0}]
}

foreach inst [array names in_file] {
  add_drivers $inst
}
set added 1
while {$added} {
  set added 0
  foreach inst [dict keys $candidates] {
    if {[info exists in_file($inst)] || ![belongs $inst]} continue
    set in_file($inst) decode/buffers
    dict unset candidates $inst
    add_drivers $inst
    incr added
  }
}

# Cell area by class
set dbu [$block getDbUnitsPerMicron]
foreach class $classes {
  dict set count $class 0
  dict set area $class 0.0
}
set buffers 0
set buffer_area 0.0
foreach {inst class} [array get in_file] {
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  dict incr count $class
  dict set area $class [expr {[dict get $area $class] + $cell_area}]
  if {$class eq "decode/buffers" && [string match sg13g2_buf_* [$master getName]]} {
    incr buffers
    set buffer_area [expr {$buffer_area + $cell_area}]
  }
}
puts "operand file: the cells named $prefix*, and the unnamed combinational cells"
puts "  whose loads all lie in the file, traced back from its data, select and enable"
puts "  pins (not clock or scan pins) up to the next flip-flop or port"
puts [format "  %-18s %7s %11s" class cells um2]
foreach class $classes {
  puts [format "  %-18s %7d %11.1f" $class [dict get $count $class] [dict get $area $class]]
}
puts [format "  %-18s %7d %11.1f" total [array size in_file] [tcl::mathop::+ {*}[dict values $area]]]
puts [format "  buffers among decode/buffers: %d cells, %.1f um2" $buffers $buffer_area]

# Read paths
# Every path from an entry flip-flop to the D pin of a butterfly's operand
# register, which feeds its multiplier, passes the read multiplexers. The SDC
# sets the 5% derates.
set entries {}
set read_cells [dict create]
foreach {inst class} [array get in_file] {
  if {$class eq "storage"} {
    lappend entries [get_cells [$inst getName]]
  } elseif {$class eq "read multiplexers"} {
    dict set read_cells [plain_name $inst] 1
  }
}
set operands {}
foreach inst [$block getInsts] {
  set name [plain_name $inst]
  if {[regexp {^u_engine\.u_butterfly[01]\.[ab]_(re|im)\[\d+\]} $name] && [[$inst getMaster] isSequential]} {
    set pin [get_pins -quiet [$inst getName]/D]
    verdict [expr {[llength $pin] == 1}] "operand register $name has no D pin"
    lappend operands {*}$pin
  }
}
verdict [expr {[llength $entries] > 0}] "no entry flip-flop named $prefix*"
verdict [expr {[llength $operands] > 0}] "no operand register u_engine.u_butterfly0/1.a_re, a_im, b_re or b_im"
puts "read paths: [llength $entries] entry flip-flops to [llength $operands] operand register D pins"

foreach {check corner} $checks {
  set paths {}
  if {[llength $entries] && [llength $operands]} {
    set paths [find_timing_paths -from $entries -to $operands -path_delay $check -corner $corner -sort_by_slack]
  }
  set what [expr {$check eq "max" ? "setup" : "hold"}]
  verdict [expr {[llength $paths] > 0}] "no $what read path at the $corner corner"
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  set through [dict create]
  foreach point [get_property $path points] {
    set pin [get_full_name [get_property $point pin]]
    set name [string range $pin 0 [string last / $pin]-1]
    if {[dict exists $read_cells $name]} {
      dict set through $name 1
    }
  }
  puts [format "worst %s slack at %s: %.3f ns, %s -> %s, %d read multiplexer cells" $what $corner \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]] [dict size $through]]
}

if {$failures} {
  puts "operand file report: $failures failed"
  exit 1
}
