# Netlist and instance list of a stitched database, for scripts/scan_shift.py

read_db $::env(SCAN_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "$::env(SCAN_ODB) holds no design"
}

# Physical-only cells
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master isFiller] || [$master getType] in {CORE_WELLTAP CORE_ANTENNACELL CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend physical [$master getName]
    }
  }
}

# Instances by name and master, names as in chains.txt without escapes
set file [open $::env(SCAN_INSTANCES) w]
set removed 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master in $physical} {
    incr removed
    continue
  }
  puts $file "[string map {\\ {}} [$inst getName]] $master [expr {[[$inst getMaster] isBlock] ? "macro" : "cell"}]"
}
close $file

write_verilog -remove_cells $physical $::env(SCAN_NETLIST)
puts "scan netlist: [llength [$block getInsts]] instances, $removed physical-only left out"
