# ----------------------------------------------------------------------------
# settings.tcl : layout settings of pamba_fbc by stage
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Design and kit
# ----------------------------------------------------------------------------

set design_name     pamba_fbc
set platform_dir    $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set sram_kit_dir    $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros

set tech_lef        $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef        $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set cell_gds        $platform_dir/gds/sky130_fd_sc_hd.gds
set layer_rc_script $platform_dir/setRC.tcl
set track_script    $platform_dir/make_tracks.tcl
set extract_rules   $platform_dir/rcx_patterns.rules
set klayout_tech    $platform_dir/sky130hd.lyt
set fill_rules      $platform_dir/fill.json

# corners: name, cell Liberty
set corners {
    slow  sky130_fd_sc_hd__ss_100C_1v60.lib
    fast  sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# The SRAMs have a typical view only; it serves both corners.
set sram_masters {
    sky130_sram_1kbyte_1rw1r_32x256_8
    sky130_sram_2kbyte_1rw1r_32x512_8
}

set dont_use_cells {
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

set site_name       unithd
set tap_master      sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_master      sky130_fd_sc_hd__conb_1
set diode_master    sky130_fd_sc_hd__diode_2
set filler_masters  {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}

set power_net       VPWR
set ground_net      VGND

set thread_count    4

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 2830 x 2180 um (1.30:1); rows start 5.06 um (11 sites) and 5.44 um (2 rows) in.
set die_area        {0 0 2830 2180}
set core_area       {5.06 5.44 2824.94 2174.56}

# starting utilization: netlist cells and macros over the core
set utilization_target     55.0
set utilization_tolerance  3.0
set placed_utilization_max 68.0

# Macro lower-left corners in um. Top edges lie 1.1 um above a multiple of the
# 6.9 um routing grid, where SRAM pins were seen to route; the rows keep
# 60 um or more between macros.
set macro_grid_pitch 6.9
set macro_grid_lift  1.1
set macro_places {
    {u_verify.g_slice[0].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    80.00  1701.20  MX}
    {u_verify.g_slice[1].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   620.00  1701.20  MX}
    {u_verify.g_slice[2].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1160.00  1701.20  MX}
    {u_verify.g_slice[3].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    80.00    79.70  R0}
    {u_verify.g_slice[4].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   620.00    79.70  R0}
    {u_verify.g_slice[5].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1340.00    79.70  MY}
    {u_hash.u_sram.u_macro                          sky130_sram_1kbyte_1rw1r_32x256_8    80.00   700.70  R0}
    {u_staging.g_bank[0].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  1950.00  1661.46  MX}
    {u_staging.g_bank[1].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  1950.00  1143.96  R0}
    {u_staging.g_bank[2].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  1950.00   619.56  MX}
    {u_staging.g_bank[3].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  1950.00   102.06  R0}
}
set macro_orientations {R0 MX MY R180}
set macro_halo          10.0
set macro_min_channel   60.0

# channels narrower than this between facing macro edges get a soft blockage
set channel_block_width 150.0

set row_min_width       14.0
set tap_distance        14.0

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set pin_layer_horizontal met3
set pin_layer_vertical   met2

# edge, span from-to in um, ports in order
set pin_groups {
    {west   1160 1640  {s_axis_tvalid s_axis_tuser* s_axis_tlast s_axis_tdata* s_axis_tready}}
    {east    890 1290  {m_axi_aw* m_axi_w* m_axi_b*}}
    {south  1118 1322  {scan_in* stat_* clk_sel rst_n test_mode sys_clk vid_clk scan_clk drain_req scan_en scan_out*}}
}
set clock_ports {sys_clk vid_clk scan_clk}

# the clock root's cells stand in a box above the clock pins
set clock_root_pattern  u_clock_root.*
set clock_root_reach    50.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Drop budget 54 mV (3%) at 130 mW, fed at the met5 strap ends on the
# west and east edges. The straps are sized for about 6 mV of it, leaving
# the rest to the vias and rails near dense logic.
set rail_width       0.48
set met4_width       1.60
set met4_pitch      54.28
set met4_offset     13.57
set met5_width       3.20
set met5_pitch      54.40
set met5_offset     27.20
set supply_pin_size  3.20
set sram_grid_halo   2.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

set scan_chain_count   16
set scan_enable_port   scan_en
set scan_in_pattern    scan_in
set scan_out_pattern   scan_out
# asynchronous inputs whose first registers are synchronizers
set scan_async_ports   {clk_sel rst_n}
# band height of the snake within a chain's region, um
set scan_band_height   40.0
# density of the first placement that orders the chains
set scan_place_density 0.50

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density      0.50
set padding_masters    {sky130_fd_sc_hd__conb_1}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set trunk_master        sky130_fd_sc_hd__clkbuf_16
set source_clock_master sky130_fd_sc_hd__clkbuf_2
# Longest trunk step between two buffers, um. Each clkbuf_16 stage takes
# 0.3 to 0.6 ns at the slow corner, so the trunk branches four ways at each
# level: the root buffer, then four levels of branch buffers, the last of
# which are the 256 leaf taps of regions about 176 by 136 um.
set trunk_step          1300.0
set htree_levels        4
# twice the width and spacing of met3 and met4
set trunk_ndr_width     {met3 *2 met4 *2}
set trunk_ndr_spacing   {met3 *2 met4 *2}
set clock_layers        met3-met4
# leaf clusters: most sinks a buffer, buffer by sink count; taps by leaf count
set leaf_fanout         20
set leaf_sizes {
    {8   sky130_fd_sc_hd__clkbuf_4}
    {16  sky130_fd_sc_hd__clkbuf_8}
    {24  sky130_fd_sc_hd__clkbuf_16}
}
set tap_sizes {
    {3   sky130_fd_sc_hd__clkbuf_4}
    {7   sky130_fd_sc_hd__clkbuf_8}
    {99  sky130_fd_sc_hd__clkbuf_16}
}
# Leaves are evened out by the placement estimate: those more than the band
# early get a smaller size, those more than the delay gap early a delay cell.
set balance_rounds      3
set balance_band        0.20
set balance_delay_gap   0.40
set delay_master        sky130_fd_sc_hd__clkdlybuf4s15_1
set insertion_limit     4.0
set skew_limit          0.6

# timing repair after the tree and on global routes, ns
set setup_margin        0.05
set hold_margin         0.10

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

set signal_layers       met1-met4
set layer_adjustments   {met1 0.45 met2 0.35 met3 0.10 met4 0.10}
set antenna_iterations  5
set antenna_margin      30
set route_thread_count  8
# Metal fill is left to the mask shop: the kit's fill rules draw on mask layers.
set density_fill        0

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# scripts applied in order to the final database; none yet
set eco_scripts {}
