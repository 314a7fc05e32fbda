# ----------------------------------------------------------------------------
# clocks.sdc : source clocks, uncertainty and clock root cases
# ----------------------------------------------------------------------------

# Setup uncertainty by mode
array set sys_setup  {mode_a 0.28  mode_b 0.40  shift 1.0  flow 0.28}
array set vid_setup  {mode_a 0.40  mode_b 0.40  shift 1.0  flow 0.40}
array set scan_setup {shift 1.0  flow 1.0}
set hold_uncertainty 0.05

# ----------------------------------------------------------------------------
# sys_clk
# ----------------------------------------------------------------------------

set sys_period 9.259
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
set_clock_uncertainty -setup $sys_setup($constraint_mode) [get_clocks sys_clk]
set_clock_uncertainty -hold  $hold_uncertainty             [get_clocks sys_clk]

# ----------------------------------------------------------------------------
# vid_clk
# ----------------------------------------------------------------------------

set vid_period 13.468
create_clock -name vid_clk -period $vid_period [get_ports vid_clk]
set_clock_uncertainty -setup $vid_setup($constraint_mode) [get_clocks vid_clk]
set_clock_uncertainty -hold  $hold_uncertainty             [get_clocks vid_clk]

# ----------------------------------------------------------------------------
# scan_clk
# ----------------------------------------------------------------------------

set scan_period 40.0
if {$constraint_mode in {shift flow}} {
    create_clock -name scan_clk -period $scan_period [get_ports scan_clk]
    set_clock_uncertainty -setup $scan_setup($constraint_mode) [get_clocks scan_clk]
    set_clock_uncertainty -hold  $hold_uncertainty              [get_clocks scan_clk]
} else {
    # scan_clk is stopped outside shift, and its gate is closed by test_mode = 0.
    set_case_analysis 0 [get_ports scan_clk]
}

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# core_clk is the OR of three gated sources (inverters into a NAND3) and carries exactly one of them in each mode.
# The closed gates are held low, so each mode times one clock on the core and no generated
# clock is needed.
set gate_sys  [get_pins u_clock_root.u_gate_sys/GCLK]
set gate_vid  [get_pins u_clock_root.u_gate_vid/GCLK]
set gate_scan [get_pins u_clock_root.u_gate_scan/GCLK]

switch $constraint_mode {
    mode_a {
        # Mode A runs the core on sys_clk: the vid_clk and scan_clk gates are closed
        set_case_analysis 0 [list $gate_vid $gate_scan]
        set core_clock sys_clk
    }
    mode_b {
        # Mode B runs the core on vid_clk: the sys_clk and scan_clk gates are closed
        set_case_analysis 0 [list $gate_sys $gate_scan]
        set core_clock vid_clk
    }
    shift {
        # Scan shift runs the core on scan_clk: test_mode closes the sys_clk and vid_clk gates
        set_case_analysis 0 [list $gate_sys $gate_vid]
        set core_clock scan_clk
    }
    flow {
        # Layout times the core on sys_clk, the tightest core clock (mode A), and holds the
        # vid_clk and scan_clk gates closed. Hold within the core does not depend on the
        # source, because the tree below the combiner is shared by all three.
        set_case_analysis 0 [list $gate_vid $gate_scan]
        set core_clock sys_clk
    }
}
