source $::env(IFU_ROOT)/flow/lib/ifu.tcl
source $::env(IFU_ROOT)/scripts/scan_trace.tcl

read_db $::env(SCAN_ODB)
set failures 0

# CHAINS
# The lengths written here are what the shift simulation expects.
set lengths [open $::env(SCAN_CHAINS) w]
set on_chain 0
for {set chain 0} {$chain < 8} {incr chain} {
  set domain [expr {$chain < 7 ? "clk" : "ring_clk"}]
  lassign [follow_chain $chain $domain] flops inverted problem
  set length [llength $flops]
  if {$problem ne "" || $length == 0} {
    puts "FAIL chain $chain: $problem"
    incr failures
    continue
  }
  puts "chain $chain: $length flops on $domain, inverted $inverted"
  puts $lengths "$chain $domain $length $inverted"
  incr on_chain $length
}
close $lengths

set total [llength [scan_flops]]
if {$on_chain != $total} {
  puts "FAIL $on_chain of $total scan flops lie on a chain"
  incr failures
}
exit [expr {$failures ? 1 : 0}]
