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
# no clock gate, through at most this many logic cells, buffers aside.
set allowed {u_engine.u_accumulator.port_beat* u_engine.u_accumulator.cir_tvalid* u_engine.u_accumulator.cir_tlast*
  u_engine.u_accumulator.skid_valid* u_engine.u_accumulator.stream_done*}
set max_depth 8

set port [$block findNet cir_tready]
if {$port eq "NULL"} {
  verdict 0 "no net cir_tready"
  exit 1
}

# Logic depth of every cell in the input's cone, relaxed until it settles
array set depth {}
set registers {}
set strays {}
set front [list [list $port 0]]
while {[llength $front]} {
  set next {}
  foreach item $front {
    lassign $item net level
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
      set cell_level [expr {$level + ([string match sg13g2_buf_* [$master getName]] ? 0 : 1)}]
      if {[info exists depth($cell)] && $depth($cell) >= $cell_level} continue
      set depth($cell) $cell_level
      foreach output [$cell getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [list [$output getNet] $cell_level]
        }
      }
    }
  }
  set front $next
}
set deepest 0
foreach cell [array names depth] {
  set deepest [expr {max($deepest, $depth($cell))}]
}
set registers [lsort -unique $registers]
set strays [lsort -unique $strays]
verdict [expr {[llength $registers] > 0}] "cir_tready reaches [llength $registers] port registers and flags"
verdict [expr {[llength $strays] == 0}] "cir_tready reaches no other register, clock gate or macro pin ([llength $strays] found)"
foreach stray [lrange $strays 0 9] {
  puts "     $stray"
}
verdict [expr {$deepest <= $max_depth}] "cir_tready crosses $deepest logic cells at most, buffers aside (limit $max_depth)"
if {$failures} {
  puts "port register check: FAIL ($failures)"
  exit 1
}
puts "port register check: PASS"
