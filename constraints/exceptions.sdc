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
    set reset_synchronizers [get_cells -of_objects [get_pins {u_core_reset.u_sync.*/RESET_B \
        u_clock_root.u_sys_reset.u_sync.*/RESET_B u_clock_root.u_vid_reset.u_sync.*/RESET_B}]]
    # In shift rst_n is a scan_clk input. The three reset synchronizers take its release
    # asynchronously, and test mode bypasses the core's. A bound from the port would count the
    # 16 ns input delay, so their recovery and removal arcs are disabled in shift, and the core
    # flops' checks on the same net bound it.
    set_disable_timing -to RESET_B $reset_synchronizers
}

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
