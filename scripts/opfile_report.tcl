# Operand file area and read timing (CHECK_ODB=file openroad -no_init -exit this)

source flow/common.tcl
set_thread_count 4
set failures 0

proc verdict {ok what} {
  if {!$ok} {
    puts "FAIL $what"
    incr ::failures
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
if {[info exists ::env(CHECK_SPEF_DIR)]} {
  foreach corner {slow fast} {
    set spef $::env(CHECK_SPEF_DIR)/[dict get $corners $corner].spef
    if {![file exists $spef]} {
      puts "FAIL no parasitics file $spef"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  set source "extracted ($::env(CHECK_SPEF_DIR))"
} else {
  estimate_parasitics -placement
  set source "from placement"
}
puts "parasitics $source, clocks [expr {$clock_tree_built ? "propagated" : "ideal"}]"

# Cell area
# Synthesis keeps hierarchical names only on flip-flops and clock gates, so the
# read multiplexers are not counted here.
set dbu [$block getDbUnitsPerMicron]
set count 0
set area 0.0
set gate_count 0
set gate_area 0.0
foreach inst [$block getInsts] {
  if {![string match u_engine.u_opfile.* [$inst getName]]} continue
  set master [$inst getMaster]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  incr count
  set area [expr {$area + $cell_area}]
  if {[$master getName] eq $clock_gate_cell} {
    incr gate_count
    set gate_area [expr {$gate_area + $cell_area}]
  }
}
verdict [expr {$count > 0}] "no instance named u_engine.u_opfile.*"
puts [format "operand file: %d cells, %.1f um2" $count $area]
puts [format "  without clock gates: %d cells, %.1f um2" [expr {$count - $gate_count}] [expr {$area - $gate_area}]]
puts [format "  clock gates: %d cells, %.1f um2" $gate_count $gate_area]

# Read paths into the butterflies
# The SDC sets the 5% derates.
set entries [get_cells -quiet u_engine.u_opfile.*]
set operands [get_cells -quiet {u_engine.u_butterfly0.* u_engine.u_butterfly1.*}]
verdict [expr {[llength $operands] > 0}] "no instance named u_engine.u_butterfly0.* or u_engine.u_butterfly1.*"
foreach {check corner} {max slow max fast min fast} {
  set paths {}
  if {[llength $entries] && [llength $operands]} {
    set paths [find_timing_paths -from $entries -to $operands -path_delay $check -corner $corner -sort_by_slack]
  }
  set what [expr {$check eq "max" ? "setup" : "hold"}]
  verdict [expr {[llength $paths] > 0}] "no $what path at the $corner corner from the operand file to the butterflies"
  if {![llength $paths]} continue
  set path [lindex $paths 0]
  puts [format "worst %s slack at %s: %.3f ns, %s -> %s" $what $corner [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

if {$failures} {
  puts "operand file report: $failures failed"
  exit 1
}
