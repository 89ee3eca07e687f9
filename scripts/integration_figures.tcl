# One corner of the integration notes' figures (FIG_ODB=file FIG_SPEF_DIR=folder FIG_CORNER=corner openroad -no_init -exit this)
#
# scripts/integration_figures.py runs one session a corner and reads the lines
# that this prints. Port slacks are taken with the design's constraints as they
# stand (drivers, loads, derates); clock arrivals after the derates are removed.

source flow/settings.tcl
set_thread_count 2

set corner $::env(FIG_CORNER)
if {![dict exists $corners $corner]} {
  error "unknown corner $corner"
}
define_corners $corner
read_liberty -corner $corner [cell_liberty $corner]
foreach sram $srams {
  read_liberty -corner $corner [sram_liberty $sram $corner]
}
read_db $::env(FIG_ODB)
set spef $::env(FIG_SPEF_DIR)/[dict get $corners $corner].spef
if {![file exists $spef]} {
  error "no parasitics file $spef"
}
tee -quiet -variable log "read_spef -corner $corner $spef"
if {[regexp -line {^\[WARNING [A-Z]+-\d+\]} $log]} {
  puts $log
  error "$spef: warnings while reading the parasitics"
}
set ::clock_tree_built 1
tee -quiet -variable log {read_sdc constraints/func.sdc}
if {[regexp -line {^\[WARNING STA-\d+\]} $log]} {
  puts $log
  error "constraints/func.sdc: warnings while reading the constraints"
}
sta::find_timing -full_update

# Worst slack of each port group, with its port
set groups [dict create \
  sample_inputs $sample_inputs smp_ready $sample_outputs cir_tready $cir_inputs \
  cir_outputs $cir_outputs ring_inputs $ring_inputs ring_outputs $ring_outputs]
dict for {group ports} $groups {
  foreach side {max min} {
    set worst {}
    set where {}
    foreach port $ports {
      set input [expr {[get_property $port direction] eq "input"}]
      if {$input} {
        set paths [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      } else {
        set paths [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
      }
      foreach path $paths {
        set slack [get_property $path slack]
        if {$worst eq {} || $slack < $worst} {
          set worst $slack
          set other [get_property $path [expr {$input ? "endpoint" : "startpoint"}]]
          set where "[get_full_name $port] [get_full_name $other]"
        }
      }
    }
    if {$worst eq {}} {
      error "no $side path through the port group $group"
    }
    puts [format "ports %s %s %.3f %s" $group $side $worst $where]
  }
}

# Clock arrivals without derates
# A pin's arrival comes from its path tags, whose second word names the scene
# and which name the clock and its edge; a tag that we cannot read stops the run.
unset_timing_derate
sta::find_timing -full_update
proc arrival {pin clock} {
  set vertex [lindex [sta::Pin_vertices $pin] 0]
  set arrival {}
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    set tag [$path tag]
    if {[lindex $tag 1] ne $::corner} {
      error "unread path tag at [get_full_name $pin]: $tag"
    }
    if {[string match "* $clock ^ (clock*" $tag]} {
      set value [expr {[$path arrival] * 1e9}]
      if {$arrival eq {} || $value > $arrival} {
        set arrival $value
      }
    }
  }
  $paths finish
  if {$arrival eq {}} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return $arrival
}

foreach clock {clk ring_clk} {
  set flops {}
  set macros {}
  foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
    set row [list [arrival $pin $clock] [get_full_name $pin]]
    if {[get_property [get_cells -of_objects $pin] ref_name] in $srams} {
      lappend macros $row
    } else {
      lappend flops $row
    }
  }
  if {![llength $flops]} {
    error "no flip-flop clock pins on $clock"
  }
  set flops [lsort -real -index 0 $flops]
  set mean [expr {[tcl::mathop::+ {*}[lmap row $flops {lindex $row 0}]] / [llength $flops]}]
  puts [format "clock %s %d %.3f %.3f %.3f" $clock [llength $flops] $mean [lindex $flops 0 0] [lindex $flops end 0]]
  foreach row [lsort -real -index 0 $macros] {
    puts [format "sram %s %s %.3f %.3f" $clock [lindex $row 1] [lindex $row 0] [expr {$mean - [lindex $row 0]}]]
  }
}
puts "session done"
