proc ifu_block {} {
  return [ord::get_db_block]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ifu_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ifu_block] getDbUnitsPerMicron])}]
}

# MACROS

# The way index is the last number in the instance name (g_way[2].u_data.u_macro).
proc way_index {name} {
  set numbers [regexp -all -inline {[0-9]+} $name]
  if {![llength $numbers]} {
    return 0
  }
  return [lindex $numbers end]
}

proc macros_of {master_name} {
  set found {}
  foreach inst [[ifu_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [way_index [$inst getName]] [$inst getName] $inst]
    }
  }
  set sorted {}
  foreach entry [lsort -integer -index 0 [lsort -index 1 $found]] {
    lappend sorted [lindex $entry 2]
  }
  return $sorted
}

proc all_macros {} {
  set found {}
  foreach inst [[ifu_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# CLOCK DOMAINS

# The clock port behind a clock pin, traced back through buffers, inverters
# and clock gates. Empty when the pin is not reached from a port.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# SCAN CELLS

# Each flop of the kit and its scan twin, which adds SCD and SCE.
set ::scan_twin {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
}

proc is_scan_flop {inst} {
  return [expr {[[$inst getMaster] getName] in [dict values $::scan_twin]}]
}

proc scan_flops {} {
  set found {}
  foreach inst [[ifu_block] getInsts] {
    if {[is_scan_flop $inst]} {
      lappend found $inst
    }
  }
  return $found
}

proc is_tie_cell {inst} {
  return [expr {[[$inst getMaster] getName] in {sg13g2_tielo sg13g2_tiehi}}]
}

proc port_net {name} {
  set bterm [[ifu_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "port $name not found"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ifu_block] $name]
    $bterm connect $net
  }
  return $net
}

# Disconnect a pin from a tie cell and remove the tie cell once it drives nothing.
proc untie {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $iterm disconnect
  set driver [$net getFirstOutput]
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 && $driver ne "NULL" && [is_tie_cell [$driver getInst]]} {
    odb::dbInst_destroy [$driver getInst]
    odb::dbNet_destroy $net
  }
}

# Worst setup and hold slack and setup TNS over the corners, for the log.
proc ifu_report_slack {stage} {
  utl::report "$stage timing:"
  report_design_area
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -digits 2
}

# ANTENNA DIODES AT THE MACROS
# The SRAMs' abstracts give their inputs a gate area and their outputs a
# driver, and check_antennas trusts both. The kit's rules are judged on the
# GDS, where the gates and metal inside the SRAM count, and where a driver or
# a diode protects a gate only from the metal level that joins them. There an
# SRAM input can break the rule while check_antennas passes it, and an input
# that a macro output drives counts only from the metal that joins it to the
# macro's driver. Every signal input of a macro therefore gets an
# sg13g2_antennanp beside it, on the rows just outside the macro's halo, and
# every standard cell input that a macro output drives gets one beside its
# cell. The procedure adds only the diodes that are missing, so a stage that
# changes the nets at a macro calls it again; it returns the new diodes,
# which the caller legalizes (detailed_placement) and connects to the supply
# (global_connect). Diodes are named macro_diode_N.
set ::macro_diode_cell sg13g2_antennanp
# A diode on the net within this distance of the spot counts as beside it,
# which leaves room for legalization along a crowded macro edge.
set ::macro_diode_reach_um 40.0

proc is_antenna_cell {inst} {
  return [expr {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"}]
}

# The centre of a box as a list of x and y in database units
proc box_centre {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Where a macro input's diode goes: straight out from the pin, across the
# edge nearest to it, just past the macro's halo.
proc macro_pin_spot {macro iterm} {
  set box [$macro getBBox]
  lassign [box_centre [$iterm getBBox]] x y
  set halo [$macro getHalo]
  set clear [dbu 2.0]
  set sides [list \
    [list [expr {$x - [$box xMin]}] west] [list [expr {[$box xMax] - $x}] east] \
    [list [expr {$y - [$box yMin]}] south] [list [expr {[$box yMax] - $y}] north]]
  set side [lindex [lsort -integer -index 0 $sides] 0 1]
  set reach $clear
  if {$halo ne "NULL"} {
    switch $side {
      west { incr reach [$halo xMin] }
      east { incr reach [$halo xMax] }
      south { incr reach [$halo yMin] }
      north { incr reach [$halo yMax] }
    }
  }
  switch $side {
    west { return [list [expr {[$box xMin] - $reach}] $y] }
    east { return [list [expr {[$box xMax] + $reach}] $y] }
    south { return [list $x [expr {[$box yMin] - $reach}]] }
    north { return [list $x [expr {[$box yMax] + $reach}]] }
  }
}

# 1 if the net has a diode within reach of the spot
proc has_diode_near {net spot} {
  lassign $spot x y
  set reach [dbu $::macro_diode_reach_um]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![is_antenna_cell $inst]} {
      continue
    }
    lassign [box_centre [$inst getBBox]] dx dy
    if {abs($dx - $x) + abs($dy - $y) <= $reach} {
      return 1
    }
  }
  return 0
}

proc place_macro_diodes {} {
  set block [ifu_block]
  set master [[ord::get_db] findMaster $::macro_diode_cell]
  if {$master eq "NULL"} {
    error "no cell $::macro_diode_cell in the libraries"
  }
  set pin [lindex [$master getMTerms] 0]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin $mterm
    }
  }
  set index 0
  foreach inst [$block getInsts] {
    if {[regexp {^macro_diode_([0-9]+)$} [$inst getName] -> number] && $number >= $index} {
      set index [expr {$number + 1}]
    }
  }
  # Each spot that needs a diode: the net and the spot
  set spots {}
  foreach macro [all_macros] {
    foreach iterm [$macro getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      set direction [[$iterm getMTerm] getIoType]
      if {$direction eq "INPUT"} {
        lappend spots [list $net [macro_pin_spot $macro $iterm]]
      } elseif {$direction eq "OUTPUT"} {
        foreach load [$net getITerms] {
          set inst [$load getInst]
          if {$inst eq $macro || ![$load isInputSignal] || [[$inst getMaster] isBlock] || [is_antenna_cell $inst]} {
            continue
          }
          lappend spots [list $net [box_centre [$inst getBBox]]]
        }
      }
    }
  }
  set added {}
  set width [$master getWidth]
  set height [$master getHeight]
  foreach entry $spots {
    lassign $entry net spot
    if {[has_diode_near $net $spot]} {
      continue
    }
    lassign $spot x y
    set name macro_diode_$index
    incr index
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
    $inst setPlacementStatus PLACED
    [$inst findITerm [$pin getName]] connect $net
    lappend added $name
  }
  utl::report "Macro diodes: [llength $spots] spots, [llength $added] diodes added"
  return $added
}
