# ----------------------------------------------------------------------------
# pamba_fbc.limits.toml : specification limits of the Pamba-FBC block
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "sky130hd"
cells = 152000        # ceiling, twice the 76,000 cells that six lanes gave at trial synthesis

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "met4"
top_supply_layer = "met5"

# SRAM power for IR analysis
[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 8.0, "sky130_sram_2kbyte_1rw1r_32x512_8" = 8.0 }

[timing]
max_delay_ns = 9.259  # one sys_clk period

# ----------------------------------------------------------------------------
# Clocks by mode
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "sys_clk"
modes          = ["mode_a"]
period_ns      = 9.259
uncertainty_ns = [0.05, 0.28]

[[timing.clock]]
name           = "sys_clk"
modes          = ["mode_b"]
period_ns      = 9.259
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = "sys_clk"
modes          = ["shift"]
period_ns      = 9.259
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name           = "vid_clk"
modes          = ["mode_a", "mode_b"]
period_ns      = 13.468
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name           = "vid_clk"
modes          = ["shift"]
period_ns      = 13.468
uncertainty_ns = [0.05, 1.0]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 1.0]

# ----------------------------------------------------------------------------
# Port budgets, as a share of the delay's clock
# ----------------------------------------------------------------------------

[[timing.port]]
name       = "*"
modes      = ["mode_a", "mode_b", "shift"]
input_pct  = [0, 40]
output_pct = [0, 50]
driver     = "sky130_fd_sc_hd__buf_4"
load_ff    = 10
against    = "mean"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# workload throughput, tile beats only
[[goal]]
figure = "bench_pixels_per_cycle"
min    = 4.0

# the outline frozen with the RTL: 2970 x 2285 um, 55% starting utilization at 1.3:1
[[goal]]
figure = "die_area_um2"
max    = 6786450
