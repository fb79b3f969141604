# Verilog netlist of a database, for simulation
foreach name {NETLIST_DB NETLIST_OUT} {
  if {![info exists ::env($name)]} {
    puts "ERROR: set $name"
    exit 1
  }
}
if {![file exists $::env(NETLIST_DB)]} {
  puts "ERROR: $::env(NETLIST_DB) does not exist"
  exit 1
}
read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
