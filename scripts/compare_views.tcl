# Timing models against the routed block, port by port (COMPARE_VIEWS=folder COMPARE_CORNERS="slow typ fast" COMPARE_OUT=folder sta -no_init -exit this)

source flow/settings.tcl
set script [file normalize [info script]]
set folder $::env(COMPARE_VIEWS)
set out $::env(COMPARE_OUT)
set failures 0
# A model written from fresh timing came within 3 ps of the flat block at slow,
# and 10 ps still catches an output's load counted twice (18 ps at fast).
set tolerance 0.010

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "PASS" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

# One session: a corner of the flat block or of its model
# Each port's worst slack is written for each side and clock, and "none" where
# no path reaches the port.
if {[info exists ::env(COMPARE_SESSION)]} {
  lassign $::env(COMPARE_SESSION) kind corner
  define_corners $corner
  read_liberty -corner $corner [cell_liberty $corner]
  foreach sram $srams {
    read_liberty -corner $corner [sram_liberty $sram $corner]
  }
  if {$kind eq "flat"} {
    read_verilog $folder/$design.v
    link_design $design
    read_spef $folder/${design}_$corner.spef
  } else {
    read_liberty -corner $corner $folder/${design}_$corner.lib
    read_verilog $out/wrapper.v
    link_design compare_views
  }
  sta::redirect_string_begin
  read_sdc $out/ports.sdc
  set log [sta::redirect_string_end]
  puts $log
  if {[regexp -line {^Warning|^\[WARNING} $log]} {
    puts "warnings while reading $out/ports.sdc"
    exit 1
  }

  set grouped [concat $sample_inputs $cir_inputs $ring_inputs $test_inputs $compute_scan_inputs $ring_scan_inputs \
    $sample_outputs $cir_outputs $ring_outputs $compute_scan_outputs $ring_scan_outputs [get_ports {clk ring_clk rst_n ring_rst_n}]]
  set grouped [lmap port $grouped {get_full_name $port}]
  set names [lsort [lmap port [get_ports *] {get_full_name $port}]]
  foreach name $names {
    if {$name ni $grouped} {
      puts "ungrouped $name"
    }
  }
  foreach name $names {
    if {$name in {clk ring_clk}} continue
    set port [get_ports $name]
    set input [expr {[get_property $port direction] eq "input"}]
    foreach side {max min} {
      if {$input} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      set worst {}
      foreach path $paths {
        set clock [get_full_name [get_property $path [expr {$input ? "endpoint_clock" : "startpoint_clock"}]]]
        set slack [get_property $path slack]
        if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
          dict set worst $clock $slack
        }
      }
      if {![dict size $worst]} {
        puts "port $name $side none"
      }
      dict for {clock slack} $worst {
        puts [format "port %s %s %s %.4f" $name $side $clock $slack]
      }
    }
  }
  puts "ports [expr {[llength $names] - 2}]"
  exit
}

# Ports of the netlist
set file [open $folder/$design.v]
set netlist [read $file]
close $file
set header [lindex [regexp -inline -- "module $design \\(.*?\\);(.*?)\\n\\s*\\n" $netlist] 1]
set names {}
set declarations {}
foreach line [split $header \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);\s*$} $line -> direction range name]} {
    verdict 0 "netlist header line not understood: $line"
    continue
  }
  lappend names $name
  lappend declarations "  $direction $range$name;"
}
verdict [expr {[llength $names] > 0}] "netlist $design.v: [llength $names] port declarations"

# Wrapper of the model
file mkdir $out
set file [open $out/wrapper.v w]
puts $file "module compare_views ([join $names {, }]);"
puts $file [join $declarations \n]
puts $file "  $design block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $file "endmodule"
close $file

# Plain constraints of both sessions
# Ports are at zero delay from their clock, with the port groups, loads and mode
# of the design's constraints. Drivers and derates are left out, as for the
# models, so every input switches at zero transition.
set file [open constraints/ports.tcl]
set groups [regexp -all -inline -line {^set \w+ \[get_ports .*\]$} [read $file]]
close $file
set file [open constraints/func.sdc]
set copied [regexp -all -inline -line {^(?:set (?:clk|ring)_period|set_case_analysis|set_load) .*$} [read $file]]
close $file
verdict [expr {[llength $groups] == 11 && [llength $copied] == 7}] \
  "constraints: [llength $groups] port groups of 11, periods, mode and loads in [llength $copied] lines of 7"
set file [open $out/ports.sdc w]
puts $file [join [concat $groups $copied] \n]
puts $file {create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_input_delay 0.0 -clock clk [concat $sample_inputs $cir_inputs [get_ports rst_n] $test_inputs $compute_scan_inputs]
set_output_delay 0.0 -clock clk [concat $sample_outputs $cir_outputs $compute_scan_outputs]
set_input_delay 0.0 -clock ring_clk [concat $ring_inputs [get_ports ring_rst_n] $ring_scan_inputs]
set_output_delay 0.0 -clock ring_clk [concat $ring_outputs $ring_scan_outputs]}
# The resets' hold is false in func.sdc, and the models have no hold arc for
# them. Their -ignore_clock_latency bound is left out: the models' setup arcs
# for them have the clock latency taken off already, and the bound would add it
# back as slack.
puts $file {set_false_path -hold -from [get_ports {rst_n ring_rst_n}]}
close $file

# Sessions, two at a time
set order $::env(COMPARE_CORNERS)
set sessions {}
foreach corner $order {
  foreach kind {flat model} {
    lappend sessions [list $kind $corner]
  }
}
set tables {}
for {set first 0} {$first < [llength $sessions]} {incr first 2} {
  set pair [lrange $sessions $first $first+1]
  set start [clock seconds]
  set running {}
  foreach session $pair {
    set log $out/[join $session _].log
    set ::env(COMPARE_SESSION) $session
    lappend running [list $session $log [open "|[info nameofexecutable] -no_init -exit $script >& $log" w]]
  }
  unset ::env(COMPARE_SESSION)
  foreach item $running {
    lassign $item session log pipe
    set crashed [catch {close $pipe} error]
    verdict [expr {!$crashed}] "$session session[expr {$crashed ? ": $error, see $log" : " ran"}]"
    if {$crashed} continue

    # Table of the session
    set file [open $log]
    set lines [split [read $file] \n]
    close $file
    set table {}
    set count 0
    foreach line $lines {
      if {[regexp {^port (\S+) (max|min) (\S+) (-?\d+\.\d+)$} $line -> name side clock slack]} {
        dict set table [list $name $side $clock] $slack
      } elseif {[regexp {^port (\S+) (max|min) none$} $line -> name side]} {
        dict set table [list $name $side none] none
      } elseif {[regexp {^ports (\d+)$} $line -> count]} {
      } elseif {[regexp {^ungrouped (\S+)$} $line -> name]} {
        verdict 0 "$session: $name is in no port group of constraints/ports.tcl"
      } elseif {[regexp {^port\M} $line]} {
        verdict 0 "$session: line not understood: $line"
      }
    }
    set listed [llength [lsort -unique [lmap key [dict keys $table] {lindex $key 0}]]]
    verdict [expr {$count > 0 && $listed == $count}] "$session: $listed ports of $count listed"
    dict set tables {*}$session $table
  }
  puts "[join $pair {, }]: [expr {[clock seconds] - $start}] s"
}

# Slack of the model against the flat block
foreach corner $order {
  if {![dict exists $tables flat $corner] || ![dict exists $tables model $corner]} continue
  set flat [dict get $tables flat $corner]
  set model [dict get $tables model $corner]
  set neither {}
  set largest 0.0
  set where "nowhere"
  dict for {key slack} $flat {
    lassign $key name side clock
    if {![dict exists $model $key]} {
      verdict 0 "$corner: $name $side [expr {$clock eq "none" ? "unconstrained in the flat block, not in the model" : "to $clock in the flat block, no arc in the model"}]"
      continue
    }
    if {$clock eq "none"} {
      lappend neither "$name $side"
      continue
    }
    set difference [expr {[dict get $model $key] - $slack}]
    if {abs($difference) > abs($largest)} {
      set largest $difference
      set where "$name $side $clock"
    }
    if {abs($difference) > $tolerance} {
      verdict 0 [format "%s: %s %s slack to %s %.3f ns in the model, %.3f ns flat" $corner $name $side $clock [dict get $model $key] $slack]
    }
  }
  dict for {key slack} $model {
    if {![dict exists $flat $key]} {
      verdict 0 "$corner: [lrange $key 0 1] [expr {[lindex $key 2] eq "none" ? "unconstrained in the model, not in the flat block" : "to [lindex $key 2] in the model alone"}]"
    }
  }
  puts "$corner: no path in either session: $neither"
  verdict [expr {abs($largest) <= $tolerance}] [format "%s: largest difference of model and flat slack %+.3f ns at %s, within %.3f ns" \
    $corner $largest $where $tolerance]
}

if {$failures} {
  puts "view comparison: $failures failed"
  exit 1
}
puts "view comparison: all passed"
