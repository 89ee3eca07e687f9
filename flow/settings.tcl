# Settings of the Katabatic-CIR implementation flow, by stage

set design katabatic_cir
set threads 8

# Kit
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_folder $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set site CoreSite
set corners {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}

# The SRAM's fast view is characterized at -55 C against the cells' -40 C; it is
# the kit's only fast view of each macro, so we pair the two in the fast corner.
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
set srams {
  RM_IHPSG13_2P_256x32_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
}

# SRAM views come from the kit's SRAM folder. The platform's copies of the 1P
# Liberty differ only in giving A_DOUT a max_capacitance of 6.4e-14 pF, which
# stops the resizer; the kit's own views have 0.064 pF.
proc macro_view {kind name {suffix ""}} {
  set path $::sram_folder/$kind/$name$suffix.$kind
  if {![file exists $path]} {
    error "no $kind view of $name$suffix"
  }
  return $path
}

proc cell_liberty {corner} {
  return $::platform/lib/sg13g2_stdcell_[dict get $::corners $corner].lib
}

proc sram_liberty {name corner} {
  return [macro_view lib $name _[dict get $::sram_views $corner]]
}

# Synthesis
# Only the core cells' Liberty is read, so no pad cell can enter the netlist.
set synth_corner slow
set dont_use {
  sg13g2_lgcp_1
  sg13g2_sighold
  sg13g2_slgcp_1
  sg13g2_dfrbp_2
}
set clock_gate_cell sg13g2_slgcp_1
set clock_gate_min_flops 16
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Floorplan
# The outline was frozen with the RTL at 53% starting utilization, and the
# core margins hold the power ring. All four are whole sites and rows.
set die_width 3577.92
set die_height 895.86
set core_margin_x 20.16
set core_margin_y 22.68
# The halo keeps cells out of the strip of wiring in front of each SRAM's pin
# row, and the gap keeps the shapes on neighbouring SRAM edges apart.
set macro_halo 12.0
set macro_gap 4.0
set signal_layers Metal2-Metal5
set top_signal_layer Metal5
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal4
# Placement regions
# The placer's padding adds about a quarter to the members' area, so 0.55 comes
# to about 0.70 inside a region.
set opfile_region_density 0.55
set stream_region_density 0.55
set stream_region_height 80.0
set stream_registers {beat* port_beat* skid* prefetch* head* tail* stored* loaded* cir_tvalid* cir_tlast* stream_done* outstanding* return_*}

# Placement
set port_buffer sg13g2_buf_2
set place_density 0.68
set setup_margin 0.0
