# ----------------------------------------------------------------------------
# pamba_fbc.toml : sign-off configuration of the Pamba-FBC block
# ----------------------------------------------------------------------------

include = "signoff/pamba_fbc.limits.toml"
design  = "design.json"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
