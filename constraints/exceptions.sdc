# ----------------------------------------------------------------------------
# exceptions.sdc : asynchronous inputs and clock root crossings
# ----------------------------------------------------------------------------

# Every crossing and asynchronous input is bounded by one sys_clk period, clock latency aside
set crossing_bound $sys_period

# ----------------------------------------------------------------------------
# Asynchronous inputs
# ----------------------------------------------------------------------------

# clk_sel changes at any time and reaches only the first stages of three synchronizers
# (sys_clk and vid_clk sides of the clock root, and the core's mode control), so its wire
# delay is bounded instead of timed against a clock.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports clk_sel]
# No hold check on the asynchronous clk_sel
set_false_path -hold -from [get_ports clk_sel]

# rst_n asserts asynchronously in every domain and is released through a two-stage
# synchronizer in each (in test mode straight to the core flops), so its delay is bounded.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
# No hold or removal check on the asynchronous rst_n
set_false_path -hold -from [get_ports rst_n]

# ----------------------------------------------------------------------------
# Clock root crossings
# ----------------------------------------------------------------------------

# In mode A (mode B) the core runs on sys_clk (vid_clk), so some of the hold
# false paths below lie inside one clock. They are safe because each source is
# a level of the switch handshake that changes at most once and then holds for
# at least 16 core_clk cycles (start-up or settle count), and each target is
# the first stage of a two-stage synchronizer. A capture one edge early or late
# only moves the handshake by one cycle, which every side of it waits out: the
# gate enables close before the other side opens them, and the core waits for
# the new enable before it counts the settle cycles. The switch bench asserts
# the 16-cycle hold of all three levels on the netlist.

set hold_source  [get_cells {u_mode_control.hold_sel*}]
set hold_targets [get_pins {u_clock_root.u_sys_hold.stage1*/D u_clock_root.u_vid_hold.stage1*/D}]

# hold_sel leaves the core and is synchronized on the falling edges of sys_clk and vid_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $hold_source -to $hold_targets
# No hold check into the hold_sel synchronizers
set_false_path -hold -from $hold_source -to $hold_targets

set sys_enable         [get_cells {u_clock_root.sys_enable*}]
set sys_enable_targets [get_pins {u_clock_root.u_vid_other.stage1*/D u_mode_control.u_sys_enable_sync.stage1*/D}]

# The sys_clk gate enable is synchronized into the vid_clk side and into the core
set_max_delay $crossing_bound -ignore_clock_latency -from $sys_enable -to $sys_enable_targets
# No hold check into the sys_clk enable synchronizers
set_false_path -hold -from $sys_enable -to $sys_enable_targets

set vid_enable         [get_cells {u_clock_root.vid_enable*}]
set vid_enable_targets [get_pins {u_clock_root.u_sys_other.stage1*/D u_mode_control.u_vid_enable_sync.stage1*/D}]

# The vid_clk gate enable is synchronized into the sys_clk side and into the core
set_max_delay $crossing_bound -ignore_clock_latency -from $vid_enable -to $vid_enable_targets
# No hold check into the vid_clk enable synchronizers
set_false_path -hold -from $vid_enable -to $vid_enable_targets
