# Registers behind cir_tready in a Katabatic-CIR database (CHECK_ODB=file openroad -exit this)

source flow/settings.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc verdict {ok what} {
  puts [format "%-4s %s" [expr {$ok ? "ok" : "FAIL"}] $what]
  if {!$ok} {
    incr ::failures
  }
}

# Port register
# cir_tready may reach only the port register, its flags and stream_done, and
# no clock gate, through at most this many cells.
set allowed {u_engine.u_accumulator.port_beat* u_engine.u_accumulator.cir_tvalid* u_engine.u_accumulator.cir_tlast*
  u_engine.u_accumulator.skid_valid* u_engine.u_accumulator.stream_done*}
set max_depth 6

set port [$block findNet cir_tready]
if {$port eq "NULL"} {
  verdict 0 "no net cir_tready"
  exit 1
}
array set reached {}
set front [list $port]
set depth 0
set registers {}
set strays {}
while {[llength $front]} {
  set next {}
  foreach net $front {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set cell [$iterm getInst]
      set master [$cell getMaster]
      if {[$master isSequential] || [$master isBlock] || [$master getName] eq $clock_gate_cell} {
        set name [$cell getName]
        set matched 0
        foreach pattern $allowed {
          if {[string match $pattern $name]} {
            set matched 1
          }
        }
        if {$matched && [[$iterm getMTerm] getName] ni {CLK GATE SCE SCD}} {
          lappend registers $name
        } else {
          lappend strays "$name/[[$iterm getMTerm] getName] ([$master getName])"
        }
        continue
      }
      if {[info exists reached($cell)]} continue
      set reached($cell) 1
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  if {[llength $next]} {
    incr depth
  }
  set front $next
}
set registers [lsort -unique $registers]
verdict [expr {[llength $registers] > 0}] "cir_tready reaches [llength $registers] port registers and flags"
verdict [expr {[llength $strays] == 0}] "cir_tready reaches no other register, clock gate or macro pin ([llength $strays] found)"
foreach stray [lrange [lsort -unique $strays] 0 9] {
  puts "     $stray"
}
verdict [expr {$depth <= $max_depth}] "cir_tready crosses $depth cells at most (limit $max_depth)"
if {$failures} {
  puts "port register check: FAIL ($failures)"
  exit 1
}
puts "port register check: PASS"
