# ----------------------------------------------------------------------------
# flow.sdc : layout constraints that serve every mode
# ----------------------------------------------------------------------------

set constraint_mode flow
set constraint_dir  [file dirname [info script]]

source [file join $constraint_dir clocks.sdc]
source [file join $constraint_dir design_rules.sdc]
source [file join $constraint_dir ports.sdc]
source [file join $constraint_dir exceptions.sdc]
