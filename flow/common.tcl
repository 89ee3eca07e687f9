# Procedures shared by the OpenROAD stages

source flow/settings.tcl
set_thread_count $threads

proc read_libraries {} {
  define_corners {*}[dict keys $::corners]
  foreach corner [dict keys $::corners] {
    read_liberty -corner $corner [cell_liberty $corner]
    foreach sram $::srams {
      read_liberty -corner $corner [sram_liberty $sram $corner]
    }
  }
}

proc lef_files {} {
  return [concat $::tech_lef $::cell_lef [lmap sram $::srams {macro_view lef $sram}]]
}

proc read_physical {} {
  foreach lef [lef_files] {
    read_lef $lef
  }
}

# The platform's RC is nominal, while the kit's extraction corners lie about 11%
# either side of it: we scale it to max RC at the slow and min RC at the fast corner.
proc set_parasitics {} {
  set file [open $::platform/setRC.tcl]
  set lines [split [read $file] \n]
  close $file
  foreach {corner scale} {slow 1.11 fast 0.89 typ 1.0} {
    foreach line $lines {
      if {![regexp {^\s*(set_layer_rc|set_wire_rc)\s} $line]} continue
      set words [lrange $line 1 end]
      foreach key {-resistance -capacitance} {
        set at [lsearch -exact $words $key]
        if {$at >= 0} {
          lset words $at+1 [expr {[lindex $words $at+1] * $scale}]
        }
      }
      [lindex $line 0] {*}$words -corner $corner
    }
  }
}

# OpenSTA only warns about a name that matches nothing, so we stop the run on any
# warning while the constraints are read.
proc read_constraints {sdc} {
  tee -quiet -variable log "read_sdc $sdc"
  puts $log
  set warnings [regexp -all -line {^\[WARNING STA-\d+\]} $log]
  if {$warnings} {
    error "$sdc: $warnings warnings while reading the constraints"
  }
}

# Every endpoint is constrained and every register is clocked
proc check_constraints {report} {
  tee -quiet -variable log {check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks}
  set file [open $report w]
  puts $file $log
  close $file
  if {[regexp -line {^\[WARNING STA-\d+\]|^Warning:} $log]} {
    error "check_setup is not clean, see $report"
  }
}

# Every supply pin of every instance is on a net
proc check_supplies {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins are unconnected: [lrange $floating 0 9]"
  }
}

proc load_design {odb sdc} {
  read_libraries
  read_db $odb
  set_parasitics
  read_constraints $sdc
}

# The DEF and its list of LEF files serve the layout picture.
proc save_stage {folder} {
  write_db $folder/$::design.odb
  write_def $folder/$::design.def
  set file [open $folder/$::design.lefs w]
  puts $file [join [lef_files] \n]
  close $file
}

proc report_stage {folder} {
  file mkdir $folder/reports
  set report $folder/reports/timing.txt
  tee -quiet -file $report {report_worst_slack -max -digits 3}
  tee -quiet -append -file $report {report_tns -max -digits 3}
  tee -quiet -append -file $report {report_worst_slack -min -digits 3}

  # Worst endpoints of all path groups, with their start points
  set rows {}
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 40 -endpoint_path_count 1] {
    lappend rows [list [get_property $end slack] \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
  }
  set file [open $folder/reports/worst_paths.txt w]
  puts $file [format "%9s  %s" slack "start point -> end point"]
  foreach row [lrange [lsort -real -index 0 $rows] 0 39] {
    puts $file [format "%9.3f  %s -> %s" {*}$row]
  }
  close $file

  tee -quiet -file $folder/reports/paths.txt \
    {report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {capacitance slew fanout} -digits 3}
  tee -quiet -file $folder/reports/area.txt {report_design_area}
  tee -quiet -append -file $folder/reports/area.txt {report_cell_usage -verbose}
}
