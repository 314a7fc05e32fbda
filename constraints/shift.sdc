# ----------------------------------------------------------------------------
# shift.sdc : constraints of scan shift, core on scan_clk
# ----------------------------------------------------------------------------

set constraint_mode shift
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir design_rules.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir exceptions.sdc]
