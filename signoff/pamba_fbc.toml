# ----------------------------------------------------------------------------
# pamba_fbc.toml : sign-off configuration of the Pamba-FBC block
# ----------------------------------------------------------------------------

include = "signoff/pamba_fbc.limits.toml"
design  = "design.json"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
# ----------------------------------------------------------------------------
# Modes, the main one first
# ----------------------------------------------------------------------------

[[mode]]
name = "mode_a"
sdc  = ["constraints/mode_a.sdc"]

[[mode]]
name = "mode_b"
sdc  = ["constraints/mode_b.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Test mode bypasses the core reset synchronizer, so shift has an entry of its own ahead of the reset scheme
[[crossing]]
scheme = "other"
from   = ["rst_n"]
modes  = ["shift"]
reason = "in scan test the core reset synchronizer is bypassed and rst_n drives the core flops directly"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["mode_a", "mode_b"]
reason = "asynchronous assertion, release through a two-stage synchronizer in each of the three domains"

[[crossing]]
scheme = "synchroniser"
from   = ["clk_sel"]
reason = "mode select from the subsystem, asynchronous to every clock of the block"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mode_control.hold_sel", "u_clock_root.sys_enable", "u_clock_root.vid_enable"]
reason = "clock root handshake between the core clock and the falling edges of sys_clk and vid_clk"

# ----------------------------------------------------------------------------
# SRAM pins
# ----------------------------------------------------------------------------

[[timing.macro_pin]]
name   = ["*.u_macro/addr0*", "*.u_macro/addr1*", "*.u_macro/wmask0*"]
reason = "the SRAM view allows 0.04 ns on its address and mask pins, which no cell meets at the slow corner; they are held to the 0.75 ns of the constraints"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "mux-scan flops replace the flip-flops after the floorplan and are stitched into 16 chains after global placement"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["m_axi_awburst"]
reason = "every burst is INCR, so the burst type is a constant 2'b01"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[files]
synth = "build/synth/pamba_fbc.v"
