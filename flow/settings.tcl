# Flow settings

# Paths and run control
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set report_dir $flow_dir/reports
file mkdir $report_dir
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 4}]
set_thread_count $thread_count
set top_module ibaneta_lq
if {![info exists ::env(SIGNOFF_MODE)]} {
  set ::env(SIGNOFF_MODE) flow
}
set sdc_file [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/ibaneta_lq.sdc"}]

# Kit views
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_32x46
set macro_lef $platform_dir/lef/$macro_master.lef
set macro_lib $platform_dir/lib/NLDM/$macro_master.lib
set lib_dir $platform_dir/lib/NLDM
set slow_libs {}
foreach vt {RVT LVT} {
  lappend slow_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
# The SLVT buffers serve the clock tree alone, so every other step keeps them out.
lappend slow_libs $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* *_ASAP7_75t_SL}

# Floorplan
set site asap7sc7p5t
set core_utilization 0.46

# Outline of the first release of each size
# The outline, the west strip and with them the macro columns and pins stay as the frozen netlist sized them. The
# read fix of release 1.5 changed the netlist's area, and sized from it the core came out one site narrower.
set flow_size [expr {[info exists ::env(FLOW_SIZE)] ? $::env(FLOW_SIZE) : 64}]
set released_outlines {64 {6483.4 1133.7} 96 {8979.0 1410.7}}
lassign [dict get $released_outlines $flow_size] outline_cell_area outline_west_area

# Pins of the first release of each size
# The pin placer follows the netlist, so the pins are read from the release's own pin stage to keep the abstract.
set pin_reference_def flow/pins_$flow_size.def
set core_margin 2.5
set macro_halo 2.0
set macro_gap 4.0
set macros_per_column 6
set channel_min_width 8.0
set hold_buffers_per_input 5
set west_strip_density 0.50
set region_max_density 55
set south_band_fraction 0.20
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan
set scan_chain_count 8
set scan_twins {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R
  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R
  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFLQNx1_ASAP7_75t_R SDFLx1_ASAP7_75t_R
  DFFLQNx2_ASAP7_75t_R SDFLx2_ASAP7_75t_R
  DFFLQNx3_ASAP7_75t_R SDFLx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L
  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L
  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFLQNx1_ASAP7_75t_L SDFLx1_ASAP7_75t_L
  DFFLQNx2_ASAP7_75t_L SDFLx2_ASAP7_75t_L
  DFFLQNx3_ASAP7_75t_L SDFLx3_ASAP7_75t_L
}
set reset_sync_patterns {u_rst_sync.* u_rp_rst_sync.* u_rp_flag_sync.*}
set scan_clocks {clk rp_clk}

# Pins
set pin_hor_layers {M4 M6}
set pin_ver_layers {M5 M7}
set pin_edges {
  left   {wb0_* wb1_* wb2_* rrq_* rrs_*}
  top    {st0_* st1_* sn_*}
  bottom {al0_* al1_* rt0_* rt1_* fl0_* fl1_* cr0_* cr1_* cl0_* cl1_*}
  right  {clk rst_n rp_clk rp_rst_n rp_* scan_*}
}

# Power grid
set rail_width 0.018
set m5_strap_width 0.12
set m5_strap_pitch 5.4
set m6_strap_width 0.288
set m6_strap_pitch 5.4
set m7_strap_width 0.544
set m7_strap_pitch 10.8
set macro_m5_pitch 2.4
set m8_strap_width 1.6
set m8_strap_pitch 10.0
set feed_pitch 40.0

# Placement
set place_density 0.50

# Spare cells
# Each cluster holds a whole fix of 30 gates and 4 flops, and the grid keeps every site within the radius of one.
set spare_cluster {
  INVx2_ASAP7_75t_R 4
  NAND2x1_ASAP7_75t_R 4
  NOR2x1_ASAP7_75t_R 4
  AND2x2_ASAP7_75t_R 4
  OR2x2_ASAP7_75t_R 3
  AO21x1_ASAP7_75t_R 2
  OA21x2_ASAP7_75t_R 2
  AO22x1_ASAP7_75t_R 4
  BUFx4_ASAP7_75t_R 3
  SDFHx1_ASAP7_75t_R 4
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_cells_per_tie 6
set spare_clock clk
set spare_pitch 30.0
set spare_radius 40.0
set spare_row_widths {4.0 2.0}
set spare_clearance 0.5
set spare_strip_depth 4.0
set spare_search_step 0.25

# Options of setup repair before routing, none at the released levels
set setup_repair_options {}

# Clock tree
set clock_root_buffer BUFx24_ASAP7_75t_SL
set clock_buffers {BUFx12_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set clock_max_skew 30
set hold_margin 10

# Routing
# M1 carries only the cells' own pins, so routing starts on M2.
set signal_layers M2-M7
set clock_layers M4-M7
set route_adjustment 0.25
set eco_hold_margin 10

# Finishing
set fill_cells {}
foreach vt {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}

# Options of the layout tool
source tools/layout_options.tcl

# A speed grade's own settings, over the released ones
if {[info exists ::env(FLOW_GRADE)] && $::env(FLOW_GRADE) ne ""} {
  source flow/settings_$::env(FLOW_GRADE).tcl
}
