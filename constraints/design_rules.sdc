# ----------------------------------------------------------------------------
# design_rules.sdc : derates and the transition limit
# ----------------------------------------------------------------------------

# Derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The SRAM macros have a typical view only, so their delays take 10% either way
set sram_cells [get_lib_cells {*/sky130_sram_1kbyte_1rw1r_32x256_8 */sky130_sram_2kbyte_1rw1r_32x512_8}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late  1.10 -cell_delay $sram_cells

# The SRAM address and mask pins are characterized up to 0.04 ns, which no cell meets at the
# slow corner. Those pins are held to this limit instead, and SDC can set it only on the whole
# design: half the 1.5 ns of the cell library.
set_max_transition 0.75 [current_design]
