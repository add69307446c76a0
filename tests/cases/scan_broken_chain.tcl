source $::env(IFU_ROOT)/flow/lib/ifu.tcl
source $::env(IFU_ROOT)/scripts/scan_trace.tcl
read_db $::env(SCAN_ODB)

lassign [follow_chain 3 clk] flops inverted problem
if {$problem ne "" || [llength $flops] < 3} {
  error "chain 3 cannot be followed: $problem"
}

# BREAK
# The middle flop of chain 3 takes the scan input of the flop ahead of it, so
# the chain skips one flop and is one shorter than the database says.
set middle [expr {[llength $flops] / 2}]
set skipped [lindex $flops [expr {$middle - 1}]]
set moved [[lindex $flops $middle] findITerm SCD]
set ahead [[$skipped findITerm SCD] getNet]
$moved disconnect
$moved connect $ahead
puts "chain 3: [[lindex $flops $middle] getName] now takes the scan input of [$skipped getName]"

# NETLIST

set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $::env(NETLIST)
