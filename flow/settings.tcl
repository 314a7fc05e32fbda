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

# 2970 x 2285 um (1.30:1, 6.79 mm2): 1.216 mm2 of netlist cells and 2.473 mm2
# of macros over 6.731 mm2 of core is 54.8%. Rows start 5.06 um (11 sites)
# and 5.44 um (2 rows) in.
set die_area        {0 0 2970 2285}
set core_area       {5.06 5.44 2964.94 2279.56}

# starting utilization: netlist cells and macros over the core
set utilization_target     55.0
set utilization_tolerance  1.0
set placed_utilization_max 68.0

# Macro lower-left corners in um, by data flow from west to east: dictionary
# rows north and south with 100 um channels, the hash table on the west edge
# with 223 um below it for verify slice 3, the pin gap between dictionaries
# 4 and 5, and the staging column 197 um from the east edge with 122 um
# channels. Top edges lie 1.1 um above a multiple of the 6.9 um routing grid,
# where SRAM pins were seen to route.
set macro_grid_pitch 6.9
set macro_grid_lift  1.1
set macro_places {
    {u_verify.g_slice[0].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    80.00  1804.70  MX}
    {u_verify.g_slice[1].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   659.78  1804.70  MX}
    {u_verify.g_slice[2].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1239.56  1804.70  MX}
    {u_verify.g_slice[3].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8    80.00    79.70  R0}
    {u_verify.g_slice[4].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8   659.78    79.70  R0}
    {u_verify.g_slice[5].u_slice.u_sram.u_macro     sky130_sram_1kbyte_1rw1r_32x256_8  1530.00    79.70  MY}
    {u_hash.u_sram.u_macro                          sky130_sram_1kbyte_1rw1r_32x256_8    80.00   700.70  R0}
    {u_staging.g_bank[0].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  2090.00  1737.36  MX}
    {u_staging.g_bank[1].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  2090.00  1199.16  R0}
    {u_staging.g_bank[2].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  2090.00   660.96  MX}
    {u_staging.g_bank[3].u_sram.u_macro             sky130_sram_2kbyte_1rw1r_32x512_8  2090.00   122.76  R0}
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

# edge, span from-to in um, ports in order: pixel input above the hash
# table, memory port at the middle of the AXI writer's strip, clocks and test
# in the gap between dictionaries 4 and 5
set pin_groups {
    {west   1210 1690  {s_axis_tvalid s_axis_tuser* s_axis_tlast s_axis_tdata* s_axis_tready}}
    {east    943 1343  {m_axi_aw* m_axi_w* m_axi_b*}}
    {south  1233 1437  {scan_in* stat_* clk_sel rst_n test_mode sys_clk vid_clk scan_clk drain_req scan_en scan_out*}}
}
set clock_ports {sys_clk vid_clk scan_clk}

# the clock root's cells stand in a box above the clock pins
set clock_root_pattern  u_clock_root.*
# the combiner of the gated clocks, whose output is core_clk
set clock_root_combiner u_clock_root.u_clock_nand
set clock_root_reach    50.0

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# Drop budget 54 mV (3%), fed at the met5 strap ends on the west and east
# edges. The straps were sized at the plan's 130 mW for about 6 mV of it.
# The mode A workload draws 432 mW (240 mA), mostly at register clock pins,
# and the grid then drops 18.9 mV (1.05%) at sign-off.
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

# A looser target spreads the lanes into the macro channels and the east
# strip, where their wires run long and crowd the global routes.
set place_density      0.68
set padding_masters    {sky130_fd_sc_hd__conb_1}
set port_buffer_master sky130_fd_sc_hd__buf_4

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

set trunk_master        sky130_fd_sc_hd__clkbuf_16
set branch_master       sky130_fd_sc_hd__clkinv_16
set root_buffer_master  sky130_fd_sc_hd__clkinv_16
set source_clock_master sky130_fd_sc_hd__clkbuf_8
# The root and branch drivers are inverters, which take 0.3 to 0.55 ns a
# stage at the slow corner on these loads where clkbuf_16 takes 0.5 to
# 0.7 ns. Root and three branch levels give an even count of inversions.
# The branches end at the middles of 370 by 284 um regions, where clkbuf_16
# taps drive one region of 185 by 142 um each. No run is cut (the longest is
# 1310 um), since a buffer costs more there than the wire.
set trunk_step          1600.0
set htree_levels        3
set tap_depth           1

# twice the width and spacing of met3 and met4
set trunk_ndr_width     {met3 *2 met4 *2}
set trunk_ndr_spacing   {met3 *2 met4 *2}
set clock_layers        met3-met4
# Every leaf is a clock gate: each RTL gate is copied once for every cluster
# of its registers, and plain registers get the same cell with its enable
# tied high. A clock buffer's fall lags its rise at light load, while the
# gate's rise lags its fall at 20 to 40 fF at the slow corner, which takes
# back the lag of the root driver there. With gates at every leaf, the low
# phase at the registers came within the 1.0.1 figures at all three corners
# in the estimate, and clkbuf_8 leaves missed it at the slow corner by about
# 25 ps. Plain buffer leaves stay for leaf_gate "".
set leaf_gate           sky130_fd_sc_hd__sdlclkp_4
set leaf_fanout         14
set leaf_sizes {
    {6   sky130_fd_sc_hd__clkbuf_4}
    {14  sky130_fd_sc_hd__clkbuf_8}
}
# sdlclkp_4 at 8 registers and their wire (about 30 fF) leaves in 177 ps at
# the slow corner and 106 ps at the typical one. A cluster spans at most
# 150 um, half width plus half height; a gate still over the leaf slew limit
# at the first look is split in two. sdlclkp_2 has the smaller rise-fall
# difference up to about 12 fF.
set gate_cluster_size   8
set gate_cluster_span   150.0
set gate_sizes {
    {3   sky130_fd_sc_hd__sdlclkp_2}
    {8   sky130_fd_sc_hd__sdlclkp_4}
}
# Most leaves a tap drives; a region with more gets further taps beside it.
# The last-level branch nets are long and, once routed, have several times
# the resistance of the estimate, so the taps that crowd the densest nodes
# (up to 34 of 16 leaves) came out 0.25 ns later than estimated. With 28
# the latest register was 0.12 ns earlier once extracted; 36 gave the same
# and 44 was later again.
set tap_max_loads       28
set tap_sizes {
    {3   sky130_fd_sc_hd__clkbuf_4}
    {7   sky130_fd_sc_hd__clkbuf_8}
    {99  sky130_fd_sc_hd__clkbuf_16}
}
# Leaves are evened out by the estimate with the slow corner's RC rules:
# those more than the band early get the largest delay cell that fits the
# gap, or a smaller size. Sign-off allows 150 ps of clock slew at the
# typical corner, which is about 230 ps at the slow one; leaves keep under
# the limit below at the slow corner, with room for the extraction.
set balance_rounds      4
set balance_band        0.10
set delay_steps {
    0.32  sky130_fd_sc_hd__clkbuf_2
    0.50  sky130_fd_sc_hd__clkdlybuf4s15_1
}
set leaf_slew_limit     0.18
set insertion_limit     4.0
# Trial trees are judged at global route. The extracted tree came 0.06 to
# 0.10 ns later than that estimate, and the leaf ECO adds up to 0.09 ns.
set tree_trial_bar      3.80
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
# Extraction and views
# ----------------------------------------------------------------------------

# Sign-off extracts the slow corner with the kit's maximum RC rules and the
# fast one with its minimum rules; the final views follow it.
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc_rules {
    slow     rules.openrcx.sky130A.max.calibre
    typical  rules.openrcx.sky130A.nom.calibre
    fast     rules.openrcx.sky130A.min.calibre
}

# corners of the hand-off timing models
set view_corners {
    slow     sky130_fd_sc_hd__ss_100C_1v60.lib
    typical  sky130_fd_sc_hd__tt_025C_1v80.lib
    fast     sky130_fd_sc_hd__ff_n40C_1v95.lib
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

# Small clock gate leaves whose rising output lags the falling one at tt by
# more than the limit become the next size up on the routed database. The
# lag is measured on the routed layout's own extraction (make flow-eco).
set leaf_small_master   sky130_fd_sc_hd__sdlclkp_2
set leaf_large_master   sky130_fd_sc_hd__sdlclkp_4
set leaf_lag_limit      10.0

# The core reset synchronizer's release must come a removal time after
# scan_clk in shift, where rst_n may change at the clock edge: 0.89 ns
# at ss and 0.29 ns at ff were missing on the input buffer alone.
set reset_delay_pattern u_core_reset.u_sync.*
set reset_delay_master  sky130_fd_sc_hd__clkdlybuf4s50_1
set reset_delay_count   2

# scripts applied in order to the routed database
set eco_scripts {flow/eco/reset_removal.tcl flow/eco/leaf_gates.tcl flow/eco/start_level.tcl}
