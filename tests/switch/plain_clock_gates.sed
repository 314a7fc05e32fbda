# ----------------------------------------------------------------------------
# plain_clock_gates.sed : netlist variant with AND gates as clock gates
# ----------------------------------------------------------------------------

# AND gates in place of the latch clock gates
/sky130_fd_sc_hd__dlclkp_4 /,/);/{
  s/sky130_fd_sc_hd__dlclkp_4 /sky130_fd_sc_hd__and2_4 /
  s/\.CLK(/.A(/
  s/\.GATE(/.B(/
  s/\.GCLK(/.X(/
}

# Enable registers on the rising edge of their source. An enable then falls
# while its clock is high and the AND gate cuts that pulse short; with the
# enables on the falling edge a zero-delay run shows no glitch.
/sky130_fd_sc_hd__dfrtn_1 \\u_clock_root\.\(sys\|vid\)_enable/,/);/{
  s/sky130_fd_sc_hd__dfrtn_1 /sky130_fd_sc_hd__dfrtp_1 /
  s/\.CLK_N(/.CLK(/
}
