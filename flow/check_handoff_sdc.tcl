# an SDC as OpenSTA reads it on a netlist, with the constraints that it applies and the port delays that
# they give

foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_verilog $::env(CHECK_NETLIST)
link_design $::env(CHECK_CELL)
if {$::env(CHECK_SPEF) ne ""} {
  read_spef $::env(CHECK_SPEF)
}

# port delays are compared without common path pessimism removal, which leaves the clock arrivals alone
sta::set_crpr_enabled 0
source [file join [file dirname [info script]] handoff_sdc_ports.tcl]

puts "reading $::env(CHECK_SDC)"
read_sdc $::env(CHECK_SDC)
puts "read $::env(CHECK_SDC)"

set_propagated_clock [all_clocks]
write_sdc -digits 6 $::env(CHECK_APPLIED)

write_port_delays $::env(CHECK_PORTS)
