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
# clk_sel is asynchronous and reaches only synchronizer first stages, so it takes no hold check
set_false_path -hold -from [get_ports clk_sel]

if {$constraint_mode ne "shift"} {
    # rst_n asserts asynchronously in every domain and is released through a two-stage
    # synchronizer in each, so its delay is bounded.
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_n]
    # rst_n asserts asynchronously and its release is synchronized, so it takes no hold or
    # removal check
    set_false_path -hold -from [get_ports rst_n]
} else {
    set gated_reset_synchronizers [get_cells -of_objects [get_pins {u_clock_root.u_sys_reset.u_sync.*/RESET_B \
        u_clock_root.u_vid_reset.u_sync.*/RESET_B}]]
    # In shift test_mode holds the sys_clk and vid_clk gate enables low, so the release of the
    # clock root's reset synchronizers on those clocks opens no gate and reaches no register
    # that shift clocks. Their recovery and removal arcs from rst_n, a scan_clk input here,
    # are disabled. The core's synchronizer is bypassed by test_mode and keeps its checks
    # against scan_clk, beside those of the core flops on the same net.
    set_disable_timing -to RESET_B $gated_reset_synchronizers
}

# ----------------------------------------------------------------------------
# Clock root crossings
# ----------------------------------------------------------------------------

# In mode A (mode B) the core runs on sys_clk (vid_clk), so some of the hold
# false paths below lie inside one clock. They are safe because each source is
# a level of the switch handshake that changes at most once and then holds for
# at least 16 core_clk cycles (start-up, settle count or the hold count ahead of
# a switch), and each target is the first stage of a two-stage synchronizer. A capture one edge early or late
# only moves the handshake by one cycle, which every side of it waits out: the
# gate enables close before the other side opens them, and the core waits for
# the new enable before it counts the settle cycles. The switch testbench's
# handshake check fails any level that changes again within 16 core_clk cycles.
# It runs on the routed netlist without delays (make sim-layout) and with the
# slow and fast corner delays (make switch-sim-slow, make switch-sim-fast), and
# make signoff runs all three.

set hold_source  [get_cells {u_mode_control.hold_sel*}]
set hold_targets [get_pins {u_clock_root.u_sys_hold.stage1*/D u_clock_root.u_vid_hold.stage1*/D}]

# hold_sel leaves the core and is synchronized on the falling edges of sys_clk and vid_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $hold_source -to $hold_targets
# hold_sel holds for at least 16 core_clk cycles after each change, so its synchronizers
# take no hold check. Checked by the switch testbench in make sim-layout,
# switch-sim-slow and switch-sim-fast.
set_false_path -hold -from $hold_source -to $hold_targets

set target_source  [get_cells {u_mode_control.target_sel*}]
set target_targets [get_pins {u_clock_root.u_sys_target.stage1*/D u_clock_root.u_vid_target.stage1*/D}]

# target_sel leaves the core and is synchronized on the falling edges of sys_clk and vid_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $target_source -to $target_targets
# target_sel holds for at least 16 core_clk cycles after each change, so its synchronizers
# take no hold check. Checked by the switch testbench in make sim-layout,
# switch-sim-slow and switch-sim-fast.
set_false_path -hold -from $target_source -to $target_targets

set started_source  [get_cells {u_mode_control.started*}]
set started_targets [get_pins {u_clock_root.u_sys_started.stage1*/D u_clock_root.u_vid_started.stage1*/D}]

# The core's start-up level leaves the core and is synchronized on the falling edges of
# sys_clk and vid_clk
set_max_delay $crossing_bound -ignore_clock_latency -from $started_source -to $started_targets
# The start-up level rises once, 8 core_clk cycles into the first hold and 7 before a switch
# can lower hold_sel, and holds until reset. A side that runs sees it while its enable
# holds, so its synchronizers take no hold check. Checked by the switch testbench in make
# sim-layout, switch-sim-slow and switch-sim-fast.
set_false_path -hold -from $started_source -to $started_targets

set sys_enable         [get_cells {u_clock_root.sys_enable*}]
set sys_enable_targets [get_pins {u_clock_root.u_vid_other.stage1*/D u_mode_control.u_sys_enable_sync.stage1*/D}]

# The sys_clk gate enable is synchronized into the vid_clk side and into the core
set_max_delay $crossing_bound -ignore_clock_latency -from $sys_enable -to $sys_enable_targets
# sys_enable holds for at least 16 core_clk cycles after each change, so its synchronizers
# take no hold check. Checked by the switch testbench in make sim-layout,
# switch-sim-slow and switch-sim-fast.
set_false_path -hold -from $sys_enable -to $sys_enable_targets

set vid_enable         [get_cells {u_clock_root.vid_enable*}]
set vid_enable_targets [get_pins {u_clock_root.u_sys_other.stage1*/D u_mode_control.u_vid_enable_sync.stage1*/D}]

# The vid_clk gate enable is synchronized into the sys_clk side and into the core
set_max_delay $crossing_bound -ignore_clock_latency -from $vid_enable -to $vid_enable_targets
# vid_enable holds for at least 16 core_clk cycles after each change, so its synchronizers
# take no hold check. Checked by the switch testbench in make sim-layout,
# switch-sim-slow and switch-sim-fast.
set_false_path -hold -from $vid_enable -to $vid_enable_targets
