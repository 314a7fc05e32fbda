# ----------------------------------------------------------------------------
# report_modes.tcl : OpenSTA reports of one mode on a netlist
# ----------------------------------------------------------------------------

# Liberty files, netlist, top and constraints from the environment
foreach lib $env(MODE_LIBS) {
    read_liberty $lib
}
read_verilog $env(MODE_NETLIST)
link_design  $env(MODE_TOP)
read_sdc     $env(MODE_SDC)

# OpenSTA's multiple-clock count does not follow case analysis, so clocks are also listed
# at the clock root's output, where each mode must show exactly one
puts "=== check_setup"
check_setup -verbose
puts "=== clocks at core_clk"
foreach clock [get_property [get_pins u_clock_root.u_clock_nand/Y] clocks] {
    puts [get_name $clock]
}

puts "=== clocks"
report_clock_properties

puts "=== setup"
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 1

puts "=== hold"
report_checks -path_delay min -group_path_count 5 -format end

puts "=== totals"
report_worst_slack -max
report_worst_slack -min
report_tns
