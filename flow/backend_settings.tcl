# Settings of placement repair and the stages after it, by stage

# Placement repair
# Liberty allows 2.5 ns of slew, and R4's worst routed paths ended behind
# 1.3 ns slews on long nets driven by small cells, so repair before routing
# holds data slews and wire lengths well inside that.
set flow_max_slew 0.9
set max_wire_length 600
# Delay cells serve hold repair alone: as buffers they cost 1.3 to 1.5 ns a stage.
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
# An SRAM pin whose farthest partner lies beyond this reach gets a buffer in
# front of it, outside the halo.
set sram_pin_reach 100.0
set sram_pin_buffer sg13g2_buf_4

# Scan
set scan_chains 8
set scan_ring_chain 7
set scan_flop_pattern sg13g2_sdfrbpq_*
set scan_port_buffer sg13g2_buf_2
# Chains snake along horizontal stripes of the band in columns this wide.
set scan_column 20.0

# Clock tree
# Liberty's fanout limit of 8 binds the tree, so no buffer drives more than
# eight sinks.
set clock_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set clock_estimate_layer Metal4
set clock_root_buffer sg13g2_buf_16
set clock_cluster_size 8
set clock_cluster_diameter 60
set clock_buffer_distance 200
# The tree builder puts the clock gates on a tree of their own, by default in
# clusters of four up to 1617 um across. A diameter of 100 um made the spread
# worse (0.503 ns against 0.436 at slow, on R6's scan database), so it stays
# empty, which keeps the default.
set clock_gate_cluster_size 4
set clock_gate_cluster_diameter {}
# Balancing after the tree: where the flops of a clock gate or of a leaf net
# arrive earlier than the mean flop by more than the threshold (ns), a buffer
# goes in front of them; where they arrive later, the gate's or the leaf
# buffer's clock pin moves to an earlier clock net within reach (um). A
# threshold of 0.08 ns gained 9 ps of spread for 201 moved leaves.
set clock_balance_threshold 0.1
set clock_balance_buffer sg13g2_buf_8
set clock_gate_retap 1
set clock_leaf_balance 1
set clock_retap_reach 300.0
# SRAM inputs need 0.35 to 1.07 ns of hold, so their clock pins run ahead of the
# launching flops by at least 0.8 ns (slow) and 0.35 ns (fast). The margin is
# small on purpose: every delay cell above the flop tree also lengthens the
# rst_n path, which counts from the flops' mean arrival.
set sram_clock_pins {A_CLK B_CLK}
set sram_advance {slow 0.85 fast 0.37}
set sram_spine_buffer sg13g2_buf_16
set sram_leaf_buffer sg13g2_buf_8
set sram_spine_step 400.0
set clock_delay_cell sg13g2_dlygate4sd1_1
set hold_margin 0.03
# Repair after the tree sees placement estimates, and R2's routed SRAM read
# nets came out up to 30% above them (82.7 fF against the read pins' 64 fF
# limit, with the first buffer 260 um away), so slew and capacitance are
# repaired to tighter limits here.
set repair_slew_margin 20
set repair_cap_margin 30
# R2 lost 0.07 ns of setup from the repaired tree to the routed database.
set cts_setup_margin 0.1

# Rebuffer chains
# repair_timing can string single-fanout rebuffer cells along a side path (17
# of them, 1.9 ns, on one cir_tready path), which it then fails to repair. The
# members of such chains are removed before the next repair round.
proc remove_rebuffer_chains {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set fed 0
    foreach iterm [[[$inst findITerm A] getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set fed 1
      }
    }
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {$fed || ([llength $loads] == 1 && [string match rebuffer* [lindex $loads 0]])} {
      lappend names [$inst getName]
    }
  }
  # remove_buffers with no names strips every buffer, the clock trees too.
  if {[llength $names] > 0} {
    remove_buffers {*}$names
  }
  puts "rebuffer chain cells removed: [llength $names]"
  return [llength $names]
}

# Routing
# Crowding Metal2 slows detailed routing most, so global routing leaves more of
# it free than of the layers above. R9's global route with 0.65, 0.5, 0.15 and
# 0.15 ended with one overflow on Metal5 next to cir0, and with 0.10 on Metal5
# it had none but sent a 450 um control net of the stream 4 mm round the code0
# and cir0 row through the die's margin (1.84 ns, WNS -2.09 ns), its usage 41%.
# These gave no overflow, that net 670 um and WNS -0.54 ns, at 32% usage.
set route_adjustments {Metal2 0.5 Metal3 0.35 Metal4 0.1 Metal5 0.1}
set antenna_diode sg13g2_antennanp
set antenna_margin 20
set antenna_iterations 5
set extraction_rules $platform/rcx_patterns.rules

# ECO
# Extraction is nominal, while sign-off times the slow corner at max RC with
# via resistance: R4's worst paths read 0.18 ns worse there than here.
set eco_setup_margin 0.2
set eco_dont_use {sg13g2_buf_1 sg13g2_buf_2}
# Nets that the ECO splits are routed again after its repair.
set eco_slew_margin 10
set eco_cap_margin 15
# On sign-off's extraction a driver of the largest size whose slew is above
# this (ns) on a path under the margin gets a buffer.
set eco_driver_slew 0.5
set eco_driver_buffer sg13g2_buf_4
# Tied SRAM pins share a tie cell within stretches of this length.
set tie_stretch 100.0

# Fill
# Plain filler cells only: the decap cells break M1.b on this kit.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Reports
# Nets that break an antenna rule, by check_antennas
proc antenna_violations {file} {
  tee -quiet -variable log "check_antennas -report_file $file"
  if {![regexp {Found (\d+) net violations} $log -> count]} {
    error "check_antennas gave no count"
  }
  return $count
}

# Worst setup and hold slack at each corner, in ns
proc report_corners {file} {
  set report [open $file a]
  foreach corner {slow fast} {
    foreach side {max min} {
      set slack [expr {[sta::worst_slack_scene [sta::find_scene $corner] $side] * 1e9}]
      puts $report [format "worst %s slack at %s: %.3f ns" [dict get {max setup min hold} $side] $corner $slack]
    }
  }
  close $report
}
