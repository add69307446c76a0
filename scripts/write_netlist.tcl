read_db $::env(NETLIST_ODB)

# Fill cells have no function and are left out.
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isFiller]} {
    lappend fillers [[$inst getMaster] getName]
  }
}
write_verilog -remove_cells [lsort -unique $fillers] $::env(NETLIST)
