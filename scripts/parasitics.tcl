proc is_routed {} {
  foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}

# Returns what the parasitics are: the flow's SPEF, an extraction of the
# routed wires, or an estimate from placement.
proc load_parasitics {spef} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[file exists $spef]} {
    read_spef $spef
    return "extracted parasitics from [file tail $spef]"
  }
  if {[is_routed]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
    close [file tempfile extracted .spef]
    write_spef $extracted
    read_spef $extracted
    file delete $extracted
    return "parasitics extracted from the routed wires"
  }
  estimate_parasitics -placement
  return "ESTIMATE from placement, no routed wires"
}
