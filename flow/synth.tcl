# Synthesis to the IHP cells at the slow corner (yosys -c)

yosys -import
source flow/settings.tcl

set top [expr {[info exists ::env(SYNTH_TOP)] ? $::env(SYNTH_TOP) : $design}]
set out $::env(SYNTH_OUT)
set rtl_files $::env(RTL_FILES)
set parameters [expr {[info exists ::env(SYNTH_PARAMS)] ? $::env(SYNTH_PARAMS) : ""}]
set period_ps [expr {round(1000 * $::env(CLOCK_PERIOD))}]
file mkdir $out/reports

# Libraries
set cell_lib [cell_liberty $synth_corner]
read_liberty -lib $cell_lib
foreach sram $srams {
  read_liberty -lib [sram_liberty $sram $synth_corner]
}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# Elaboration
set slang_args [list --top $top -D SYNTHESIS --ignore-assertions]
foreach parameter $parameters {
  lappend slang_args -G $parameter
}
foreach sram $srams {
  lappend slang_args --blackboxed-module $sram
}
read_slang {*}$slang_args {*}$rtl_files
# Initial values mean nothing on silicon
setattr -unset init
hierarchy -check -top $top

# Generic synthesis, flat
scratchpad -set flatten.separator .
synth -flatten -top $top -noabc
chformal -remove
delete t:\$print
# Flops take the names of the registers they drive
yosys rename -wire
opt -purge

# Clock gates on wide enables
# Gates from the RTL wrapper already have their test enable; those that clockgate
# adds get scan_en too, so that every gated register shifts in scan mode.
if {$top eq $design} {
  set kept [tee -q -s result.string select -list t:$clock_gate_cell]
  clockgate -pos $clock_gate_cell GATE:CLK:GCLK -min_net_size $clock_gate_min_flops
  set added 0
  yosys cd $top
  foreach gate [tee -q -s result.string select -list t:$clock_gate_cell] {
    if {$gate in $kept} continue
    connect -port [lindex [split $gate /] end] SCE scan_en
    incr added
  }
  yosys cd ..
  puts "clockgate: $added gates added"
}

# Flops and logic
dfflibmap -liberty $cell_lib {*}$dont_use_args
opt

# The default script maps for area and gives slow logic on this kit, so we map
# for delay and let the resizer remove ABC's buffers at the floorplan.
set abc_script $out/abc.script
set file [open $abc_script w]
puts $file "strash\ndch\nmap -B 0.9\ntopo\nstime -c\nbuffer -c\nupsize -c\ndnsize -c"
close $file
set constraints $out/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $abc_driver\nset_load $abc_load_ff"
close $file
setundef -zero
abc -script $abc_script -liberty $cell_lib {*}$dont_use_args -constr $constraints -D $period_ps
splitnets
opt_clean -purge

# Constants
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
opt_clean -purge

# Reports and netlist
tee -o $out/reports/check.txt check -mapped
set liberty_args [list -liberty $cell_lib]
foreach sram $srams {
  lappend liberty_args -liberty [sram_liberty $sram $synth_corner]
}
tee -o $out/reports/cells.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/$top.v
