# ============================================================================
# write_netlist.tcl
# Netlist of a saved layout database, for the scan check
# ============================================================================

foreach variable {DATABASE NETLIST} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    puts "FAIL write_netlist: $variable is not set"
    exit 1
  }
}
if {![file isfile $::env(DATABASE)]} {
  puts "FAIL write_netlist: $::env(DATABASE) is missing"
  exit 1
}

read_db $::env(DATABASE)
file mkdir [file dirname $::env(NETLIST)]
write_verilog $::env(NETLIST)
