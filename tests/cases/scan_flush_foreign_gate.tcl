# Chain-end gate opened by another port, for the flush test

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The gate at the end of chain 0 passes the chain while scan_en is high.
# Hang its other input on the scan_mode port instead.
set gate [$block findInst scan_out_gate0]
set port [$block findBTerm scan_mode]
if {$gate eq "NULL" || $port eq "NULL" || [$port getNet] eq "NULL"} {
  puts "scan_flush_foreign_gate: no gate scan_out_gate0 or no scan_mode net"
  exit 1
}
set enable [$gate findITerm B]
$enable disconnect
$enable connect [$port getNet]
write_db $::env(BAD_ODB)
puts "scan_flush_foreign_gate: put scan_out_gate0/B on scan_mode, wrote $::env(BAD_ODB)"
exit 0
