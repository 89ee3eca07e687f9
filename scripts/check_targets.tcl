# Clock tree targets (CHECK_ODB=file [CHECK_SPEF_DIR=folder] [CHECK_FLAGS=--require-tree] openroad -no_init -exit this)

# scripts/check_floorplan.tcl judges the aspect ratio, the starting
# utilization and the pin sides, so this check leaves them out.

source flow/common.tcl
set_thread_count 4
set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

# openroad passes no arguments to a script, so flags come in CHECK_FLAGS.
set require_tree 0
foreach flag [expr {[info exists ::env(CHECK_FLAGS)] ? $::env(CHECK_FLAGS) : {}}] {
  if {$flag ne "--require-tree"} {
    error "unknown flag $flag"
  }
  set require_tree 1
}

read_libraries
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Clock tree
# A clock tree takes every standard cell's clock pin off the clk port's net;
# SRAM clock pins may stay on it.
set direct 0
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "CLOCK" && ![[$iterm getInst] isBlock]} {
    incr direct
  }
}
if {$direct} {
  puts "not judged: no clock tree ($direct cell clock pins on the clk port's net)"
  if {$require_tree} {
    puts "targets check: failed, a clock tree is required"
    exit 1
  }
  puts "targets check: nothing judged"
  exit 0
}
set clock_tree_built 1
set_parasitics
read_constraints constraints/func.sdc

# Parasitics
# A routed database is judged on sign-off's extraction (CHECK_SPEF_DIR): on R8
# the placement estimates read the flip-flop skew 0.248 ns, the extraction 0.413.
if {[info exists ::env(CHECK_SPEF_DIR)]} {
  foreach corner [dict keys $corners] {
    set spef $::env(CHECK_SPEF_DIR)/[dict get $corners $corner].spef
    if {![file exists $spef]} {
      puts "targets check: failed, no parasitics file $spef"
      exit 1
    }
    read_spef -corner $corner $spef
  }
  puts "info parasitics: sign-off's extraction in $::env(CHECK_SPEF_DIR)"
} else {
  estimate_parasitics -placement
  puts "info parasitics: placement estimates"
}

# Slow corner clock arrivals
# STA gives a pin's arrivals per scene only through its path tags, whose
# second word names the scene; we fail on any tag that we cannot read.
proc slow_arrival {pin} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set arrival {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    set scene [lindex $tag 1]
    if {$scene ni [dict keys $::corners]} {
      error "unread path tag at [get_full_name $pin]: $tag"
    }
    if {$scene eq "slow" && [string match "* clk ^ (clock*" $tag]} {
      set value [expr {[$path arrival] * 1e9}]
      if {$arrival eq {} || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  if {$arrival eq {}} {
    error "no slow clk arrival at [get_full_name $pin]"
  }
  return $arrival
}

sta::find_timing -full_update
set flops {}
set macros {}
foreach pin [all_registers -clock clk -edge_triggered -clock_pins] {
  set row [list [slow_arrival $pin] [get_full_name $pin]]
  if {[get_property [get_cells -of_objects $pin] ref_name] in $srams} {
    lappend macros $row
  } else {
    lappend flops $row
  }
}
if {![llength $flops] || ![llength $macros]} {
  puts "targets check: failed, [llength $flops] flip-flop and [llength $macros] SRAM clock pins on clk"
  exit 1
}
set flops [lsort -real -index 0 $flops]
set earliest [lindex $flops 0]
set latest [lindex $flops end]
set mean [expr {[tcl::mathop::+ {*}[lmap row $flops {lindex $row 0}]] / [llength $flops]}]

# Insertion delay and skew
puts [format "info insertion delay of clk at slow over %d flip-flops: %.3f to %.3f ns, mean %.3f ns" \
  [llength $flops] [lindex $earliest 0] [lindex $latest 0] $mean]
puts "     earliest [lindex $earliest 1], latest [lindex $latest 1]"
# report_clock_skew also counts the pairs with an SRAM, whose clock we advance
# on purpose, so we judge the spread of the flip-flop arrivals instead.
tee -quiet -variable skew_report {report_clock_skew -scenes slow -setup -digits 3}
if {![regexp {Clock clk\n(?:[^\n]*\n)*?\s*(-?[0-9.]+) setup skew\n} $skew_report -> skew]} {
  puts $skew_report
  puts "targets check: failed, no setup skew of clk in report_clock_skew"
  exit 1
}
puts [format "info report_clock_skew of clk at slow, SRAM pairs and uncertainty included: %.3f ns" $skew]
set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
verdict [expr {$spread <= 0.30}] [format "flip-flop skew of clk at slow %.3f ns (at most 0.30)" $spread]

# SRAM clock advance
foreach row [lsort -real -index 0 $macros] {
  lassign $row arrival name
  set advance [expr {$mean - $arrival}]
  verdict [expr {$advance >= 0.8}] [format "%s at %.3f ns, %.3f ns ahead of the mean flip-flop (at least 0.8)" \
    $name $arrival $advance]
}

if {$failures} {
  puts "targets check: $failures failed"
  exit 1
}
puts "targets check: all passed"
