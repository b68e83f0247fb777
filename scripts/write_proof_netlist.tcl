# Placed netlist for the equivalence proof

read_db $::env(NETLIST_DB)
write_verilog $::env(NETLIST_OUT)
puts "wrote $::env(NETLIST_OUT)"

# Copy without the ports that the reference lacks
set block [ord::get_db_block]
set removed 0
foreach bterm [$block getBTerms] {
  foreach pattern $::env(NETLIST_REMOVE_PORTS) {
    if {[string match $pattern [$bterm getName]]} {
      odb::dbBTerm_destroy $bterm
      incr removed
      break
    }
  }
}
if {$removed == 0} {
  error "no port matches $::env(NETLIST_REMOVE_PORTS)"
}
write_verilog $::env(NETLIST_REDUCED)
puts "wrote $::env(NETLIST_REDUCED) without $removed ports"
