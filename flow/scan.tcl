# Scan stitching: eight chains ordered by location, with the ports on the west edge

source flow/common.tcl
source flow/backend_settings.tcl
set out $::env(STAGE_OUT)
file mkdir $out/reports

load_design $::env(PLACE_ODB) $::env(SDC)
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $signal_layers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Flops and their clock domains
# The domain of a flop is the clock port that reaches its CLK pin, through clock
# gates and buffers.
proc driver_of {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [list inst [$iterm getInst]]
    }
  }
  return {}
}

proc clock_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    lassign [driver_of $net] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst"} {
      return ""
    }
    set iterm [$object findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$object findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {clk {} ring_clk {}}
set strays {}
foreach inst [$block getInsts] {
  if {![string match $scan_flop_pattern [[$inst getMaster] getName]]} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $flops $port]} {
    lappend strays [$inst getName]
    continue
  }
  dict lappend flops $port $inst
}
if {[llength $strays]} {
  error "[llength $strays] flops are clocked by neither clk nor ring_clk: [lrange $strays 0 9]"
}
puts "flops: [llength [dict get $flops clk]] on clk, [llength [dict get $flops ring_clk]] on ring_clk"

# Scan enable
# Every SCE pin must already hang on the scan_en port, through buffers only.
proc enable_port {iterm} {
  for {set depth 0} {$depth < 20} {incr depth} {
    lassign [driver_of [$iterm getNet]] kind object
    if {$kind eq "port"} {
      return $object
    }
    if {$kind ne "inst" || ![string match sg13g2_buf_* [[$object getMaster] getName]]} {
      return ""
    }
    set iterm [$object findITerm A]
  }
  return ""
}
set loose {}
foreach inst [concat {*}[dict values $flops]] {
  if {[enable_port [$inst findITerm SCE]] ne "scan_en"} {
    lappend loose [$inst getName]
  }
}
if {[llength $loose]} {
  error "[llength $loose] SCE pins do not reach scan_en: [lrange $loose 0 9]"
}
puts "SCE: every pin reaches scan_en"

# Chain order
proc centre {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {($x + [$master getWidth] / 2.0) / $::dbu}] [expr {($y + [$master getHeight] / 2.0) / $::dbu}]]
}

# Columns of a strip in x order, each walked up and down in turn.
proc snake {insts direction} {
  set rows {}
  foreach inst $insts {
    lassign [centre $inst] x y
    lappend rows [list [expr {int(floor($x / $::scan_column))}] $y $inst]
  }
  set order [expr {$direction eq "east" ? "-increasing" : "-decreasing"}]
  set walked {}
  set upward 1
  set columns [lsort -integer -unique [lmap row $rows {lindex $row 0}]]
  foreach column [lsort -integer $order $columns] {
    set members [lsearch -all -inline -index 0 -integer $rows $column]
    set members [lsort -real [expr {$upward ? "-increasing" : "-decreasing"}] -index 1 $members]
    lappend walked {*}[lmap member $members {lindex $member 2}]
    set upward [expr {!$upward}]
  }
  return $walked
}

# A stripe's chain runs east along its lower half and back west along its
# upper half, so that both of its ends lie at the scan ports on the west edge.
proc stripe_chain {insts} {
  set sorted [lsort -real -command by_y $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [snake [lrange $sorted 0 $half-1] east] [snake [lrange $sorted $half end] west]]
}

proc by_y {a b} {
  return [expr {[lindex [centre $a] 1] < [lindex [centre $b] 1] ? -1 : 1}]
}

# A chain may pass a synchronizer's first stage but never end on it.
proc is_meta {inst} {
  return [regexp {\.meta(\[|\$|$)} [$inst getName]]
}

proc safe_end {chain} {
  set last [expr {[llength $chain] - 1}]
  set keep $last
  while {$keep >= 0 && [is_meta [lindex $chain $keep]]} {
    incr keep -1
  }
  if {$keep < 0} {
    error "a chain holds only synchronizer first stages"
  }
  if {$keep == $last} {
    return $chain
  }
  set moved [lindex $chain $keep]
  return [concat [lreplace $chain $keep $keep] [list $moved]]
}

# The clk flops split into equal horizontal stripes, one chain each; ring_clk
# has the last chain to itself.
set compute_chains [expr {$scan_chains - 1}]
set compute [lsort -command by_y [dict get $flops clk]]
set count [llength $compute]
set stripes {}
for {set index 0} {$index < $compute_chains} {incr index} {
  set first [expr {$index * $count / $compute_chains}]
  set last [expr {($index + 1) * $count / $compute_chains - 1}]
  lappend stripes [lrange $compute $first $last]
}

# Stripes go to the scan ports in the same south-to-north order.
proc port_y {name} {
  set box [[$::block findBTerm $name] getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}
set compute_ports {}
for {set index 0} {$index < $compute_chains} {incr index} {
  lappend compute_ports [list $index [port_y "scan_in\[$index\]"]]
}
set compute_ports [lsort -real -index 1 $compute_ports]
set chains [dict create]
foreach stripe $stripes port $compute_ports {
  dict set chains [lindex $port 0] [safe_end [stripe_chain $stripe]]
}
dict set chains $scan_ring_chain [safe_end [stripe_chain [dict get $flops ring_clk]]]

# Port nets
# The RTL ties every scan_out to one tie-low net that also holds the SRAMs' BIST
# inputs: the ports leave it, and the net keeps its loads under a name of its own.
set tied [[$block findBTerm "scan_out\[0\]"] getNet]
$tied rename scan_tie_low
foreach bterm [$tied getBTerms] {
  $bterm disconnect
}

set buffer_master [[ord::get_db] findMaster $scan_port_buffer]
proc place_near {inst x y} {
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [[$inst getMaster] getWidth], round($x * $::dbu)))}]
  set y [expr {max([$core yMin], min([$core yMax] - [[$inst getMaster] getHeight], round($y * $::dbu)))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# Stitching
# Each flop's SCD leaves its own Q and takes the previous flop's; a buffer at
# each end drives the chain from scan_in and scan_out from the chain.
set report [open $out/chains.txt w]
puts $report "# chain position instance clock"
dict for {index chain} $chains {
  set clock [expr {$index == $scan_ring_chain ? "ring_clk" : "clk"}]
  set input [$block findBTerm "scan_in\[$index\]"]
  set output [$block findBTerm "scan_out\[$index\]"]

  set first [lindex $chain 0]
  set in_buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$index]
  [$in_buffer findITerm A] connect [$input getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$index]
  [$in_buffer findITerm X] connect $previous
  lassign [centre $first] x y
  place_near $in_buffer [expr {$x - 10}] $y

  set position 0
  foreach inst $chain {
    set scd [$inst findITerm SCD]
    $scd disconnect
    $scd connect $previous
    set q [$inst findITerm Q]
    set previous [$q getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block [$inst getName]_scan]
      $q connect $previous
    }
    puts $report "$index $position [string map {\\ {}} [$inst getName]] $clock"
    incr position
  }

  set out_buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$out_buffer findITerm A] connect $previous
  set port_net [odb::dbNet_create $block "scan_out\[$index\]"]
  $output connect $port_net
  [$out_buffer findITerm X] connect $port_net
  lassign [centre [lindex $chain end]] x y
  place_near $out_buffer [expr {$x - 10}] $y
  puts "chain $index: $clock, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}
close $report

# Self loops left over
set loops 0
foreach inst [concat {*}[dict values $flops]] {
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    incr loops
  }
}
if {$loops} {
  error "$loops flops still shift their own output"
}

# Scan wire length
set length 0.0
dict for {index chain} $chains {
  foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
    lassign [centre $a] ax ay
    lassign [centre $b] bx by
    set length [expr {$length + abs($ax - $bx) + abs($ay - $by)}]
  }
}
puts [format "scan order: %.0f um of flop-to-flop distance" $length]

# Repair and legalization
global_connect
check_supplies
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Reports and checkpoint
check_constraints $out/reports/check_setup.txt
report_stage $out
save_stage $out
