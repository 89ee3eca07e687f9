# Timing views against the netlist (CHECK_VIEWS=folder CHECK_CORNERS="slow typ fast" sta -no_init -exit this)

set design katabatic_cir
set folder $::env(CHECK_VIEWS)
set order $::env(CHECK_CORNERS)
set output_port cir_tvalid
set fast_ratio 0.8
set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

# Ports of the netlist, bit by bit
set file [open $folder/$design.v]
set netlist [read $file]
close $file
set header [lindex [regexp -inline -- "module $design \\(.*?\\);(.*?)\\n\\s*\\n" $netlist] 1]
set ports {}
foreach line [split $header \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);\s*$} $line -> direction high low name]} {
    verdict 0 "netlist header line not understood: $line"
    continue
  }
  if {$high eq ""} {
    dict set ports $name $direction
  } else {
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set ports $name\[$bit\] $direction
    }
  }
}
verdict [expr {[dict size $ports] > 0 && [dict exists $ports $output_port]}] \
  "netlist $design.v: [dict size $ports] ports, $output_port among them"

# Constraints of each mode, standing alone
foreach mode {func shift} {
  set path $folder/${design}_$mode.sdc
  if {![file exists $path]} {
    verdict 0 "$path is missing"
    continue
  }
  set file [open $path]
  set text [read $file]
  close $file
  set sourced [regexp -all -line {^\s*source\M} $text]
  set helpers [regexp -all -line {at_mean_arrival|/opt/} $text]
  set clocks [regexp -all -line {^\s*create_clock\M} $text]
  verdict [expr {$sourced == 0 && $helpers == 0 && $clocks > 0}] \
    "$mode constraints stand alone: $clocks clocks, $sourced source commands, $helpers helper references"
}

# Liberty, one library a corner
define_corners {*}$order
set libraries {}
foreach corner $order {
  set path $folder/${design}_$corner.lib
  if {![file exists $path]} {
    verdict 0 "$path is missing"
    continue
  }
  sta::redirect_string_begin
  set read [catch {read_liberty -corner $corner $path} error]
  set log [sta::redirect_string_end]
  if {$read} {
    verdict 0 "$path does not parse: $error"
    continue
  }
  set warnings [regexp -all -line {^Warning|^\[WARNING} $log]
  verdict [expr {$warnings == 0}] "$path parses, $warnings warnings"
  if {$warnings} {
    puts $log
  }
  set file [open $path]
  set found [regexp {^\s*library\s*\(\s*"?([^)"]+)"?\s*\)} [read $file] -> library]
  close $file
  set cell {}
  if {$found} {
    set cell [get_lib_cells -quiet $library/$design]
  }
  verdict [expr {[llength $cell] == 1}] "$corner: the library [expr {$found ? $library : "of no name"}] has the cell $design"
  if {![llength $cell]} continue
  dict set libraries $corner $library

  # Every port of the netlist, and no other pin but the supplies
  set pins {}
  foreach pin [get_lib_pins -quiet $library/$design/*] {
    if {[$pin is_bus]} continue
    dict set pins [get_name $pin] [get_property $pin direction]
  }
  set missing {}
  dict for {name direction} $ports {
    if {![dict exists $pins $name] || [dict get $pins $name] ne $direction} {
      lappend missing $name
    }
  }
  set extra {}
  dict for {name direction} $pins {
    if {![dict exists $ports $name] && $name ni {VDD VSS}} {
      lappend extra $name
    }
  }
  verdict [expr {[llength $missing] == 0}] "$corner: every port of the netlist with its direction, missing [llength $missing] [lrange $missing 0 9]"
  verdict [expr {[llength $extra] == 0}] "$corner: no pin beyond the netlist's ports and supplies, extra [llength $extra] [lrange $extra 0 9]"
}
if {[dict size $libraries] != [llength $order]} {
  puts "view check: $failures failed"
  exit 1
}

# Clock-to-output at each corner
# The block is timed as the top sees it, through a wrapper of its clock and one
# output; the fast corner must come out earlier than the slow one, else the
# fast model holds a slow clock-to-output.
set wrapper $folder/check/wrapper.v
file mkdir [file dirname $wrapper]
set file [open $wrapper w]
puts $file "module views_check (clk, $output_port);"
puts $file "  input clk;"
puts $file "  output $output_port;"
puts $file "  $design block (.clk(clk), .$output_port\($output_port\));"
puts $file "endmodule"
close $file
read_verilog $wrapper
link_design views_check
create_clock -name clk -period 10.0 [get_ports clk]
# An ideal clock drops the model's clock tree path from the arrival, the max
# latency from the late path and the min latency from the early one.
set_propagated_clock [get_clocks clk]
set_load 0.03 [get_ports $output_port]
set_output_delay 0.0 -clock clk [get_ports $output_port]

set arrivals {}
foreach corner $order {
  foreach side {max min} {
    set paths [find_timing_paths -scenes $corner -path_delay $side -to [get_ports $output_port]]
    if {![llength $paths]} {
      verdict 0 "$corner: no $side path from clk to $output_port"
      continue
    }
    set arrival [get_property [lindex [get_property [lindex $paths 0] points] end] arrival]
    dict set arrivals $corner $side $arrival
    puts [format "%s %s clock-to-output of %s: %.3f ns" $corner $side $output_port $arrival]
  }
}
verdict [expr {"fast" in $order && "slow" in $order}] "fast and slow corners among $order"
foreach side {max min} {
  set known [lmap corner $order {dict exists $arrivals $corner $side}]
  if {0 in $known} continue
  foreach {early late} {fast typ typ slow fast slow} {
    if {$early ni $order || $late ni $order} continue
    set faster [dict get $arrivals $early $side]
    set slower [dict get $arrivals $late $side]
    verdict [expr {$faster < $slower}] [format "%s clock-to-output of %s: %s %.3f ns before %s %.3f ns" \
      $side $output_port $early $faster $late $slower]
  }
  # A fast model written beside the other corners came out only 2% under the
  # slow one, while the kit's fast corner runs at about half the slow delay.
  if {"fast" in $order && "slow" in $order} {
    set ratio [expr {[dict get $arrivals fast $side] / [dict get $arrivals slow $side]}]
    verdict [expr {$ratio < $fast_ratio}] [format "%s clock-to-output of %s: fast at %.2f of slow, under %.2f" \
      $side $output_port $ratio $fast_ratio]
  }
}

if {$failures} {
  puts "view check: $failures failed"
  exit 1
}
puts "view check: all passed"
