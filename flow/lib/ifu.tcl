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
# changes the nets at a macro calls it again; it returns the new diodes.
#
# Each diode goes to the free site nearest its spot, FIRM, so that the
# detailed placer does not push it away from a crowded macro edge. With mode
# "fixed" only fixed cells, hard blockages and diodes take room, and the
# detailed placer then moves the other cells off the diodes; with mode "all"
# every placed cell takes room, for stages that lock the other cells or keep
# their wires. A diode with no free site within reach is left PLACED at its
# spot for the detailed placer. The caller legalizes (detailed_placement)
# and connects the supply (global_connect). Diodes are named macro_diode_N.
set ::macro_diode_cell sg13g2_antennanp
# A diode on the net within this distance of the spot counts as beside it.
set ::macro_diode_reach_um 40.0
# How far from its spot a diode may be put, in x and in y
set ::macro_diode_search_um {60.0 40.0}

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

# ROW ROOM
# ::diode_rows holds each row as a list of its y, x range, site width,
# orientation and taken intervals (sorted by x once built), ::diode_row_ys
# the rows' distinct lower edges in order, and ::diode_rows_at the rows at
# each lower edge.
proc diode_rows_build {mode} {
  set block [ifu_block]
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] \
      [[$row getSite] getWidth] [$row getOrient] {}]
  }
  set ::diode_rows $rows
  set ::diode_rows_at [dict create]
  set index 0
  foreach row $rows {
    dict lappend ::diode_rows_at [lindex $row 0] $index
    incr index
  }
  set ::diode_row_ys [lsort -integer [dict keys $::diode_rows_at]]
  set boxes {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || ![$inst isPlaced]} {
      continue
    }
    if {$mode eq "all" || [$inst isFixed] || [is_antenna_cell $inst]} {
      lappend boxes [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend boxes [$blockage getBBox]
    }
  }
  foreach box $boxes {
    diode_rows_take [$box xMin] [$box yMin] [$box xMax] [$box yMax] 0
  }
  set index 0
  foreach row $::diode_rows {
    lset ::diode_rows $index 6 [lsort -integer -index 0 [lindex $row 6]]
    incr index
  }
}

# The indices of the rows whose lower edge lies in [y0, y1)
proc diode_rows_between {y0 y1} {
  set found {}
  set at [lsearch -bisect -integer $::diode_row_ys $y0]
  if {$at < 0} {
    set at 0
  }
  for {} {$at < [llength $::diode_row_ys]} {incr at} {
    set y [lindex $::diode_row_ys $at]
    if {$y >= $y1} {
      break
    }
    lappend found {*}[dict get $::diode_rows_at $y]
  }
  return $found
}

proc diode_rows_take {x0 y0 x1 y1 {sorted 1}} {
  # A row whose lower edge lies up to one row height below y0 can reach it
  set below [dbu 4.0]
  foreach index [diode_rows_between [expr {$y0 - $below}] $y1] {
    lassign [lindex $::diode_rows $index] ylo yhi xlo xhi site orient taken
    if {$ylo < $y1 && $yhi > $y0 && $xlo < $x1 && $xhi > $x0} {
      lappend taken [list $x0 $x1]
      if {$sorted} {
        set taken [lsort -integer -index 0 $taken]
      }
      lset ::diode_rows $index 6 $taken
    }
  }
}

# The free site nearest the spot for a cell of the given width, as a list of
# x, y and orientation, or an empty list when none lies within the search.
proc diode_rows_find {spot width} {
  lassign $spot x y
  lassign $::macro_diode_search_um search_x search_y
  set search_x [dbu $search_x]
  set search_y [dbu $search_y]
  set best {}
  set best_cost 0
  foreach index [diode_rows_between [expr {$y - $search_y - [dbu 4.0]}] [expr {$y + $search_y}]] {
    lassign [lindex $::diode_rows $index] ylo yhi xlo xhi site orient taken
    set dy [expr {abs(($ylo + $yhi) / 2 - $y)}]
    if {$dy > $search_y || $xhi < $x - $search_x || $xlo > $x + $search_x} {
      continue
    }
    # The free gaps of the row, each as the first and last x where the cell fits
    set start $xlo
    set gaps {}
    foreach interval $taken {
      lassign $interval t0 t1
      if {$t0 - $start >= $width} {
        lappend gaps [list $start [expr {$t0 - $width}]]
      }
      set start [expr {max($start, $t1)}]
    }
    if {$xhi - $start >= $width} {
      lappend gaps [list $start [expr {$xhi - $width}]]
    }
    foreach gap $gaps {
      lassign $gap g0 g1
      # Site-aligned x nearest the spot's left edge within the gap
      set want [expr {min(max($x - $width / 2, $g0), $g1)}]
      set sites [expr {round(double($want - $xlo) / $site)}]
      set cx [expr {$xlo + $sites * $site}]
      if {$cx < $g0} {
        set cx [expr {$xlo + int(ceil(double($g0 - $xlo) / $site)) * $site}]
      }
      if {$cx > $g1} {
        set cx [expr {$xlo + int(floor(double($g1 - $xlo) / $site)) * $site}]
      }
      if {$cx < $g0 || $cx > $g1} {
        continue
      }
      set cost [expr {abs($cx + $width / 2 - $x) + $dy}]
      if {abs($cx + $width / 2 - $x) <= $search_x && ($best eq {} || $cost < $best_cost)} {
        set best [list $cx $ylo $orient]
        set best_cost $cost
      }
    }
  }
  return $best
}

proc place_macro_diodes {{mode fixed}} {
  set block [ifu_block]
  set master [[ord::get_db] findMaster $::macro_diode_cell]
  if {$master eq "NULL"} {
    error "no cell $::macro_diode_cell in the libraries"
  }
  set pin ""
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
      set pin [$mterm getName]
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
  set unplaced 0
  set width [$master getWidth]
  set height [$master getHeight]
  set rows_built 0
  foreach entry $spots {
    lassign $entry net spot
    if {[has_diode_near $net $spot]} {
      continue
    }
    if {!$rows_built} {
      diode_rows_build $mode
      set rows_built 1
    }
    set name macro_diode_$index
    incr index
    set inst [odb::dbInst_create $block $master $name]
    set site [diode_rows_find $spot $width]
    if {$site eq {}} {
      lassign $spot x y
      $inst setLocation [expr {$x - $width / 2}] [expr {$y - $height / 2}]
      $inst setPlacementStatus PLACED
      incr unplaced
    } else {
      lassign $site x y orient
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      diode_rows_take $x $y [expr {$x + $width}] [expr {$y + $height}]
    }
    [$inst findITerm $pin] connect $net
    lappend added $name
  }
  utl::report "Macro diodes: [llength $spots] spots, [llength $added] diodes added, $unplaced of them left to the detailed placer"
  return $added
}
