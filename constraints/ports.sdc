# ----------------------------------------------------------------------------
# ports.sdc : drivers, loads and port budgets by interface
# ----------------------------------------------------------------------------

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 [all_inputs]
set_load 0.010 [all_outputs]

# Budgets against the mean clock arrival of the core clock
source /opt/signoff/sdc.tcl
set outside       [at_mean_arrival $core_clock]
set core_period   [get_property [get_clocks $core_clock] period]
set input_budget  [expr {0.40 * $core_period}]
set output_budget [expr {0.50 * $core_period}]

# ----------------------------------------------------------------------------
# Pixel input
# ----------------------------------------------------------------------------

set pixel_inputs [get_ports {s_axis_tdata[*] s_axis_tuser[*] s_axis_tlast s_axis_tvalid}]
set_input_delay  {*}$outside -max $input_budget  $pixel_inputs
set_input_delay  {*}$outside -min 0.0            $pixel_inputs
set_output_delay {*}$outside -max $output_budget [get_ports s_axis_tready]
set_output_delay {*}$outside -min 0.0            [get_ports s_axis_tready]

# ----------------------------------------------------------------------------
# Memory port
# ----------------------------------------------------------------------------

set memory_inputs  [get_ports {m_axi_awready m_axi_wready m_axi_bresp[*] m_axi_bvalid}]
set memory_outputs [get_ports {m_axi_aw* m_axi_w* m_axi_bready} -filter "direction == output"]
set_input_delay  {*}$outside -max $input_budget  $memory_inputs
set_input_delay  {*}$outside -min 0.0            $memory_inputs
set_output_delay {*}$outside -max $output_budget $memory_outputs
set_output_delay {*}$outside -min 0.0            $memory_outputs

# ----------------------------------------------------------------------------
# Status
# ----------------------------------------------------------------------------

set_output_delay {*}$outside -max $output_budget [get_ports stat_*]
set_output_delay {*}$outside -min 0.0            [get_ports stat_*]

# ----------------------------------------------------------------------------
# Control
# ----------------------------------------------------------------------------

set_input_delay {*}$outside -max $input_budget [get_ports drain_req]
set_input_delay {*}$outside -min 0.0           [get_ports drain_req]

# clk_sel, and rst_n outside shift, are asynchronous and bounded in exceptions.sdc

# ----------------------------------------------------------------------------
# Test
# ----------------------------------------------------------------------------

switch $constraint_mode {
    mode_a -
    mode_b {
        # Functional modes: test_mode and scan_en are tied low outside the block
        set_case_analysis 0 [get_ports {test_mode scan_en}]
    }
    shift {
        # Scan shift: test_mode is held high, and scan_en is timed as an input
        set_case_analysis 1 [get_ports test_mode]
        set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
        set_input_delay {*}$outside -min 0.0           [get_ports scan_en]
        # test_mode bypasses the core reset synchronizer, so rst_n acts on the core flops
        # directly and is timed as a scan_clk input, with recovery and removal checks
        set_input_delay {*}$outside -max $input_budget [get_ports rst_n]
        set_input_delay {*}$outside -min 0.0           [get_ports rst_n]
    }
    flow {
        # test_mode changes only while the clocks are stopped, so layout leaves it untimed
        set_false_path -from [get_ports test_mode]
        set_input_delay {*}$outside -max $input_budget [get_ports scan_en]
        set_input_delay {*}$outside -min 0.0           [get_ports scan_en]
    }
}

set_input_delay  {*}$outside -max $input_budget  [get_ports {scan_in[*]}]
set_input_delay  {*}$outside -min 0.0            [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $output_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.0            [get_ports {scan_out[*]}]
