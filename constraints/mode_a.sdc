# ----------------------------------------------------------------------------
# mode_a.sdc : constraints of mode A, core on sys_clk
# ----------------------------------------------------------------------------

set constraint_mode mode_a
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir design_rules.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir exceptions.sdc]
