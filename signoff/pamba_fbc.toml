# ----------------------------------------------------------------------------
# pamba_fbc.toml : sign-off configuration of the Pamba-FBC block
# ----------------------------------------------------------------------------

include = "signoff/pamba_fbc.limits.toml"
design  = "design.json"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout uses run-time copies of the SRAM views: the LEF gives every
# input pin a gate area, so that the router protects the nets into them,
# and the Liberty leaves out the 0.04 ns pin limit (see the SRAM pins below).
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef  = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

[macro.lib]
slow    = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
typical = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"
fast    = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef  = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[macro.lib]
slow    = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
typical = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"
fast    = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib"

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
from   = ["u_mode_control.hold_sel", "u_mode_control.target_sel", "u_mode_control.started",
          "u_clock_root.sys_enable", "u_clock_root.vid_enable"]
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
# Goals
# ----------------------------------------------------------------------------

# workload power in mode A at the typical corner, with the core clock gates
[[goal]]
figure = "power_mw"
max    = 330

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# The abstract, the nine timing models and the constraints of release 1.4
# are committed; make handoff builds them again from the routed layout.
[[rebuilt]]
committed = "handoff/release_1.4/pamba_fbc.lef"
built     = "build/handoff/pamba_fbc.lef"

[[rebuilt]]
committed = "handoff/release_1.4/*.lib"
built     = "build/handoff/*.lib"

[[rebuilt]]
committed = "handoff/release_1.4/*.sdc"
built     = "build/handoff/*.sdc"

# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

[vars]
layout = "build/flow"

[files]
synth = "build/synth/pamba_fbc.v"
def   = "$layout/7_final.def"
gds   = "$layout/7_final.gds"

# ----------------------------------------------------------------------------
# Supply feed points
# ----------------------------------------------------------------------------

# The supplies enter at the ends of the met5 straps on the west and east
# edges, where the parent grid meets them.
[power]
sources.VPWR = [
    ["met5",    1.6,   59.84], ["met5", 2968.4,   59.84],
    ["met5",    1.6,  114.24], ["met5", 2968.4,  114.24],
    ["met5",    1.6,  168.64], ["met5", 2968.4,  168.64],
    ["met5",    1.6,  223.04], ["met5", 2968.4,  223.04],
    ["met5",    1.6,  277.44], ["met5", 2968.4,  277.44],
    ["met5",    1.6,  331.84], ["met5", 2968.4,  331.84],
    ["met5",    1.6,  386.24], ["met5", 2968.4,  386.24],
    ["met5",    1.6,  440.64], ["met5", 2968.4,  440.64],
    ["met5",    1.6,  495.04], ["met5", 2968.4,  495.04],
    ["met5",    1.6,  549.44], ["met5", 2968.4,  549.44],
    ["met5",    1.6,  603.84], ["met5", 2968.4,  603.84],
    ["met5",    1.6,  658.24], ["met5", 2968.4,  658.24],
    ["met5",    1.6,  712.64], ["met5", 2968.4,  712.64],
    ["met5",    1.6,  767.04], ["met5", 2968.4,  767.04],
    ["met5",    1.6,  821.44], ["met5", 2968.4,  821.44],
    ["met5",    1.6,  875.84], ["met5", 2968.4,  875.84],
    ["met5",    1.6,  930.24], ["met5", 2968.4,  930.24],
    ["met5",    1.6,  984.64], ["met5", 2968.4,  984.64],
    ["met5",    1.6, 1039.04], ["met5", 2968.4, 1039.04],
    ["met5",    1.6, 1093.44], ["met5", 2968.4, 1093.44],
    ["met5",    1.6, 1147.84], ["met5", 2968.4, 1147.84],
    ["met5",    1.6, 1202.24], ["met5", 2968.4, 1202.24],
    ["met5",    1.6, 1256.64], ["met5", 2968.4, 1256.64],
    ["met5",    1.6, 1311.04], ["met5", 2968.4, 1311.04],
    ["met5",    1.6, 1365.44], ["met5", 2968.4, 1365.44],
    ["met5",    1.6, 1419.84], ["met5", 2968.4, 1419.84],
    ["met5",    1.6, 1474.24], ["met5", 2968.4, 1474.24],
    ["met5",    1.6, 1528.64], ["met5", 2968.4, 1528.64],
    ["met5",    1.6, 1583.04], ["met5", 2968.4, 1583.04],
    ["met5",    1.6, 1637.44], ["met5", 2968.4, 1637.44],
    ["met5",    1.6, 1691.84], ["met5", 2968.4, 1691.84],
    ["met5",    1.6, 1746.24], ["met5", 2968.4, 1746.24],
    ["met5",    1.6, 1800.64], ["met5", 2968.4, 1800.64],
    ["met5",    1.6, 1855.04], ["met5", 2968.4, 1855.04],
    ["met5",    1.6, 1909.44], ["met5", 2968.4, 1909.44],
    ["met5",    1.6, 1963.84], ["met5", 2968.4, 1963.84],
    ["met5",    1.6, 2018.24], ["met5", 2968.4, 2018.24],
    ["met5",    1.6, 2072.64], ["met5", 2968.4, 2072.64],
    ["met5",    1.6, 2127.04], ["met5", 2968.4, 2127.04],
    ["met5",    1.6, 2181.44], ["met5", 2968.4, 2181.44],
    ["met5",    1.6, 2235.84], ["met5", 2968.4, 2235.84],
]
sources.VGND = [
    ["met5",    1.6,   32.64], ["met5", 2968.4,   32.64],
    ["met5",    1.6,   87.04], ["met5", 2968.4,   87.04],
    ["met5",    1.6,  141.44], ["met5", 2968.4,  141.44],
    ["met5",    1.6,  195.84], ["met5", 2968.4,  195.84],
    ["met5",    1.6,  250.24], ["met5", 2968.4,  250.24],
    ["met5",    1.6,  304.64], ["met5", 2968.4,  304.64],
    ["met5",    1.6,  359.04], ["met5", 2968.4,  359.04],
    ["met5",    1.6,  413.44], ["met5", 2968.4,  413.44],
    ["met5",    1.6,  467.84], ["met5", 2968.4,  467.84],
    ["met5",    1.6,  522.24], ["met5", 2968.4,  522.24],
    ["met5",    1.6,  576.64], ["met5", 2968.4,  576.64],
    ["met5",    1.6,  631.04], ["met5", 2968.4,  631.04],
    ["met5",    1.6,  685.44], ["met5", 2968.4,  685.44],
    ["met5",    1.6,  739.84], ["met5", 2968.4,  739.84],
    ["met5",    1.6,  794.24], ["met5", 2968.4,  794.24],
    ["met5",    1.6,  848.64], ["met5", 2968.4,  848.64],
    ["met5",    1.6,  903.04], ["met5", 2968.4,  903.04],
    ["met5",    1.6,  957.44], ["met5", 2968.4,  957.44],
    ["met5",    1.6, 1011.84], ["met5", 2968.4, 1011.84],
    ["met5",    1.6, 1066.24], ["met5", 2968.4, 1066.24],
    ["met5",    1.6, 1120.64], ["met5", 2968.4, 1120.64],
    ["met5",    1.6, 1175.04], ["met5", 2968.4, 1175.04],
    ["met5",    1.6, 1229.44], ["met5", 2968.4, 1229.44],
    ["met5",    1.6, 1283.84], ["met5", 2968.4, 1283.84],
    ["met5",    1.6, 1338.24], ["met5", 2968.4, 1338.24],
    ["met5",    1.6, 1392.64], ["met5", 2968.4, 1392.64],
    ["met5",    1.6, 1447.04], ["met5", 2968.4, 1447.04],
    ["met5",    1.6, 1501.44], ["met5", 2968.4, 1501.44],
    ["met5",    1.6, 1555.84], ["met5", 2968.4, 1555.84],
    ["met5",    1.6, 1610.24], ["met5", 2968.4, 1610.24],
    ["met5",    1.6, 1664.64], ["met5", 2968.4, 1664.64],
    ["met5",    1.6, 1719.04], ["met5", 2968.4, 1719.04],
    ["met5",    1.6, 1773.44], ["met5", 2968.4, 1773.44],
    ["met5",    1.6, 1827.84], ["met5", 2968.4, 1827.84],
    ["met5",    1.6, 1882.24], ["met5", 2968.4, 1882.24],
    ["met5",    1.6, 1936.64], ["met5", 2968.4, 1936.64],
    ["met5",    1.6, 1991.04], ["met5", 2968.4, 1991.04],
    ["met5",    1.6, 2045.44], ["met5", 2968.4, 2045.44],
    ["met5",    1.6, 2099.84], ["met5", 2968.4, 2099.84],
    ["met5",    1.6, 2154.24], ["met5", 2968.4, 2154.24],
    ["met5",    1.6, 2208.64], ["met5", 2968.4, 2208.64],
    ["met5",    1.6, 2263.04], ["met5", 2968.4, 2263.04],
]
