# Buffers, delay cells and inverters that repair may put on a chain. A chain
# that passes anything else is broken.
proc pass_through {master} {
  foreach pattern {sg13g2_buf_* sg13g2_dlygate* sg13g2_inv_*} {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# The scan flops (SCD pins) and scan_out ports that a net reaches through
# pass-through cells, each with the number of inverters on its way.
proc scan_loads {net inverted} {
  set reached {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[pass_through $master]} {
      set output [$inst findITerm [expr {[string match sg13g2_inv_* $master] ? "Y" : "X"}]]
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        set flip [string match sg13g2_inv_* $master]
        lappend reached {*}[scan_loads [$output getNet] [expr {$inverted ^ $flip}]]
      }
    } elseif {[[$iterm getMTerm] getName] eq "SCD" && [is_scan_flop $inst]} {
      lappend reached [list $inst $inverted]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend reached [list [$bterm getName] $inverted]
    }
  }
  return $reached
}

# Follows one chain from its scan_in port. Returns its flops in order, the
# inversion at scan_out and what broke it, empty for a whole chain.
proc follow_chain {chain domain} {
  set bterm [[ifu_block] findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    return [list {} 0 "scan_in\[$chain\] is not connected"]
  }
  set reached [scan_loads [$bterm getNet] 0]
  set flops {}
  while {1} {
    if {[llength $reached] != 1} {
      return [list $flops 0 "[llength $reached] scan loads after [llength $flops] flops"]
    }
    lassign [lindex $reached 0] next inverted
    if {$next eq "scan_out\[$chain\]"} {
      return [list $flops $inverted ""]
    }
    if {![string match *dbInst* $next]} {
      return [list $flops 0 "reaches $next after [llength $flops] flops"]
    }
    if {[clock_source [$next findITerm CLK]] ne $domain} {
      return [list $flops 0 "[$next getName] is not clocked from $domain"]
    }
    lappend flops $next
    set reached [scan_loads [[$next findITerm Q] getNet] $inverted]
  }
}
