# Clock tree stripped of its buffers for the clock report test

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# Merge each buffer's output net into its input net, from the clk port down
set removed 0
set nets [list [[$block findBTerm clk] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  set again 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm X]
    set downstream [$output getNet]
    $iterm disconnect
    $output disconnect
    if {$downstream ne "NULL"} {
      foreach load [$downstream getITerms] {
        $load disconnect
        $load connect $net
      }
      odb::dbNet_destroy $downstream
    }
    odb::dbInst_destroy $inst
    incr removed
    set again 1
    break
  }
  if {$again} {
    lappend nets $net
  }
}
if {$removed == 0} {
  puts "clock_report_unbuffered: no buffer found on the clk tree"
  exit 1
}
write_db $::env(BAD_ODB)
puts "clock_report_unbuffered: removed $removed buffers from the clk tree, wrote $::env(BAD_ODB)"
exit 0
