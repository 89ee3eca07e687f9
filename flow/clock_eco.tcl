# Clock ECO on sign-off's extraction of the routed database, ahead of the
# timing ECO rounds, which then repair what the moved clock edges change: the
# spread of the flip-flops' clock arrivals, then register clock pins with slow
# edges. The database is written over.

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
set final $::env(FINAL_OUT)
file mkdir $out/reports

# The stage runs twice: the second pass reads the first pass's result on a new
# extraction. Its buffers take the pass's number in their names.
set pass [expr {[info exists ::env(CLOCK_ECO_PASS)] ? $::env(CLOCK_ECO_PASS) : 1}]
set prefix [expr {$pass == 1 ? "" : $pass}]

set ::clock_tree_built 1
read_libraries
read_db $final/$design.odb
set_parasitics
read_constraints $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach corner [dict keys $corners] {
  read_spef -corner $corner $::env(ECO_PARASITICS)/[dict get $corners $corner].spef
}

proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Connectivity before the edits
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
    if {![string match sg13g2_buf_* $master]} {
      return ""
    }
    set iterm [$inst findITerm A]
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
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

# Clock nets of the trees, with their drivers' slow arrivals. Arrivals at
# single pins are empty until timing has been updated once.
sta::find_timing -full_update
set clock_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [string match sram_clock* [$net getName]]} continue
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set loads [lsearch -all -inline -not [$net getITerms] $driver]
  if {![llength $loads]} continue
  set arrival [pin_arrival $driver]
  if {$arrival eq ""} continue
  lassign [[$driver getInst] getLocation] x y
  lappend clock_nets [list $net $x $y $arrival [branch_gate [lindex $loads 0]] [llength $loads]]
}
if {![llength $clock_nets]} {
  error "no clock net with a slow arrival at its driver"
}

# Slow clock pins
# In R9 the tree left align_left 1,276 um from its leaf buffer, at 308 ps of
# slew at slow and 242 ps at typical, where sign-off allows 150; a buffer
# beside it then made it the latest flop. A register clock pin over this slew
# (ns, its worst corner) moves to the nearest clock net of its own branch whose
# driver arrives within clock_pin_level ns of its own net's driver and has room
# under the fanout limit; in R9 that is a leaf of the same clock gate 338 um
# away, which drove only a dummy load. Where the driver is still more than
# clock_pin_reach um away, a buffer halfway splits the wire.
set clock_slew_limit 0.25
set clock_buffer sg13g2_buf_8
set clock_pin_level 0.1
set clock_pin_reach 400.0
set slow_pins {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    lappend slow_pins [sta::sta_to_db_pin $pin]
  }
}
puts "register clock pins over [expr {$clock_slew_limit * 1000}] ps: [llength $slow_pins]"

# Skew
# The tree stage balances on estimated wires, and R9's routed tree came out
# 0.380 ns wide on sign-off's extraction: a few flops hung straight on branch
# nets arrived 0.2 ns before the mean, and the leaves of one late branch of
# the free tree up to 0.18 ns after it. Here the flops' clock arrivals at slow
# are read from the extraction, and a window of clock_skew_window ns is hung
# from the latest flop (slow pins aside, which move). Each clock net's flops
# below the window get one buffer between them and the net's driver, which
# delays them by 0.10 to 0.14 ns at slow. Moving late leaves to earlier nets
# instead was tried on R9: it loaded the earlier nets, whose other leaves then
# came later still (0.387 ns).
set clock_skew_window 0.26
lassign [::clock_arrival::measure clk] name pins means
set arrivals {}
foreach {pin corners} $pins {
  set iterm [sta::sta_to_db_pin [get_pins $pin]]
  lappend arrivals [list [expr {[dict get $corners slow] * 1e9}] $iterm]
}
set arrivals [lsort -real -index 0 $arrivals]
set high {}
foreach row $arrivals {
  if {[lindex $row 1] ni $slow_pins} {
    set high [lindex $row 0]
  }
}
set low [expr {$high - $clock_skew_window}]
set early {}
foreach row $arrivals {
  lassign $row time iterm
  if {$time >= $low} break
  if {$iterm in $slow_pins} continue
  dict lappend early [$iterm getNet] $iterm
}
puts [format "clock arrivals at slow over %d flops: %.3f to %.3f ns; window %.3f to %.3f ns; %d flops on %d nets below it" \
  [llength $arrivals] [lindex $arrivals 0 0] [lindex $arrivals end 0] $low $high \
  [llength [concat {*}[dict values $early]]] [dict size $early]]

remove_fillers
global_route -start_incremental
set file [open $out/reports/clock_edits.txt w]

# Slow pins first, on the arrivals read before any edit
set moved 0
set left {}
set count 0
foreach iterm $slow_pins {
  set inst [$iterm getInst]
  set pin_name [$inst getName]/[[$iterm getMTerm] getName]
  set level [pin_arrival [driver_of [$iterm getNet]]]
  set branch [branch_gate $iterm]
  lassign [$inst getLocation] x y
  set best ""
  set best_distance {}
  foreach candidate $clock_nets {
    lassign $candidate other other_x other_y other_arrival other_branch loads
    if {$other_branch ne $branch || $loads >= $clock_cluster_size} continue
    if {abs($other_arrival - $level) > $clock_pin_level} continue
    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    if {$best_distance eq {} || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  set stayed [expr {$best eq "" || $best eq [$iterm getNet]}]
  if {!$stayed} {
    puts $file [format "move %s from %s to %s, %.0f um from its driver" $pin_name [[$iterm getNet] getName] \
      [$best getName] [um $best_distance]]
    lappend left [$iterm getNet]
    $iterm disconnect
    $iterm connect $best
    set index [lsearch -exact -index 0 $clock_nets $best]
    lset clock_nets $index 5 [expr {[lindex $clock_nets $index 5] + 1}]
    incr moved
    # Near its new driver, the pin arrives about when that driver does: in R9
    # align_left came 0.1 ns before the window there, so it joins the early
    # flops when its driver lies below the window.
    if {[lindex $clock_nets $index 3] < $low && $best_distance <= $clock_pin_reach * $dbu} {
      dict lappend early $best $iterm
    }
  }
  set driver [driver_of [$iterm getNet]]
  lassign [[$driver getInst] getLocation] driver_x driver_y
  set far [expr {abs($driver_x - $x) + abs($driver_y - $y) > $clock_pin_reach * $dbu}]
  if {$far || $stayed} {
    # A pin that stayed on its net gets the buffer beside it, as in R9.
    set at [expr {$far ? 0.5 : 1.0}]
    set name clock_eco${prefix}_[incr count]
    puts $file "buffer $name [expr {$far ? "halfway to" : "beside"}] $pin_name"
    insert_buffer -buffer_cell $clock_buffer -load_pins [get_pins $pin_name] \
      -location [list [um [expr {$driver_x + $at * ($x - $driver_x)}]] [um [expr {$driver_y + $at * ($y - $driver_y)}]]] \
      -buffer_name $name -net_name ${name}_net
    [$iterm getNet] setSigType CLOCK
  }
}

# A net that a slow pin left drives a shorter wire, so its other flops come
# earlier: in R9's trial, align_left's old leaf brought its four flops from
# inside the window to 0.05 ns before it. Those below the window's middle join
# the early flops; one buffer keeps them inside the window whether or not
# they move.
set times {}
foreach row $arrivals {
  dict set times [lindex $row 1] [lindex $row 0]
}
foreach net $left {
  foreach iterm [$net getITerms] {
    if {![dict exists $times $iterm] || [dict get $times $iterm] >= ($low + $high) / 2} continue
    if {[dict exists $early $net] && $iterm in [dict get $early $net]} continue
    dict lappend early $net $iterm
  }
}

# Early flops
set buffers 0
dict for {net loads} $early {
  set driver [driver_of $net]
  lassign [[$driver getInst] getLocation] x y
  set name clock_skew${prefix}_[incr buffers]
  puts $file [format "buffer %s: %d flops of %s" $name [llength $loads] [$net getName]]
  set pins [lmap iterm $loads {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
  insert_buffer -buffer_cell $clock_balance_buffer -load_pins $pins \
    -location [list [um $x] [um $y]] -buffer_name $name -net_name ${name}_net
  [[lindex $loads 0] getNet] setSigType CLOCK
}

# Buffers left without loads by the moves
set removed 0
foreach net $left {
  if {[llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {[$inst findITerm A] eq "NULL"} continue
  puts $file "remove [$inst getName], which drove nothing"
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
}
close $file
puts "slow pins moved: $moved, buffered: $count; early flop groups buffered: $buffers; buffers removed: $removed"
if {$buffers == 0 && $moved == 0 && $count == 0} {
  puts "nothing to repair"
  exit
}
detailed_placement
check_placement -verbose

# Reroute
set touched 0
dict for {name pins} [pin_sets] {
  if {[dict exists $old $name] && [dict get $old $name] eq $pins} continue
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr touched
}
puts "nets rerouted: $touched"
global_route -end_incremental
detailed_route -output_drc $out/reports/drc.rpt -verbose 1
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
