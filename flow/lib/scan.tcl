proc replace_with_scan_flop {inst scan_enable} {
  set block [ifu_block]
  set twin [[ord::get_db] findMaster [dict get $::scan_twin [[$inst getMaster] getName]]]
  set name [$inst getName]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }

  # odb swaps masters only between cells with the same pins
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SCE] connect $scan_enable
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  return $scan
}

# Every flop becomes its scan twin with SCE on scan_en, and every clock gate
# takes scan_en on SCE, which synthesis tied low. Scan inputs stay open until
# the chains are stitched after placement.
proc swap_scan_flops {} {
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [[ifu_block] getInsts] {
    if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
      replace_with_scan_flop $inst $scan_enable
      incr swapped
    }
  }

  set gates 0
  foreach inst [[ifu_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
      continue
    }
    set test_enable [$inst findITerm SCE]
    set net [$test_enable getNet]
    if {$net ne "NULL" && [$net getFirstOutput] ne "NULL" && [is_tie_cell [[$net getFirstOutput] getInst]]} {
      untie $test_enable
      $test_enable connect $scan_enable
      incr gates
    }
  }
  utl::report "Scan: $swapped flops swapped, $gates clock gates joined to scan_en"
}

# CHAINS

# Flops in chain order, a synchronizer's first stage always followed by its
# second stage so that no chain can end on a first stage.
proc scan_units {flops} {
  set units {}
  set seconds {}
  foreach inst $flops {
    if {![string match *first_stage* [$inst getName]]} {
      continue
    }
    set second ""
    set net [[$inst findITerm Q] getNet]
    if {$net ne "NULL"} {
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq "D" && [is_scan_flop [$load getInst]]} {
          set second [$load getInst]
        }
      }
    }
    if {$second eq ""} {
      error "synchronizer stage [$inst getName] drives no second stage"
    }
    lappend units [list $inst $second]
    lappend seconds $second
  }
  foreach inst $flops {
    if {![string match *first_stage* [$inst getName]] && $inst ni $seconds} {
      lappend units [list $inst]
    }
  }
  return $units
}

proc unit_x {unit} {
  return [lindex [[lindex $unit 0] getLocation] 0]
}

proc unit_y {unit} {
  return [lindex [[lindex $unit 0] getLocation] 1]
}

# Serpentine over bands of the given height, rising or falling.
proc serpentine {units band direction} {
  set rows {}
  foreach unit $units {
    dict lappend rows [expr {[unit_y $unit] / $band}] $unit
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {$direction eq "down"} {
    set keys [lreverse $keys]
  }
  set east 1
  foreach key $keys {
    set row {}
    foreach unit [dict get $rows $key] {
      lappend row [list [unit_x $unit] $unit]
    }
    set row [lsort -integer -index 0 $row]
    if {!$east} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set east [expr {!$east}]
  }
  return $order
}

# Split units into strips of equal count from west to east. Each chain rises
# through the west half of its strip and falls through the east half, so it
# starts and ends near the south edge where its ports are.
proc chains_by_location {units count band} {
  set by_x {}
  foreach unit $units {
    lappend by_x [list [unit_x $unit] $unit]
  }
  set by_x [lsort -integer -index 0 $by_x]
  set total [llength $by_x]
  set chains {}
  for {set chain 0} {$chain < $count} {incr chain} {
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set strip [lrange $by_x $first $last]
    set middle [expr {[llength $strip] / 2}]
    set west {}
    set east {}
    foreach entry [lrange $strip 0 [expr {$middle - 1}]] {
      lappend west [lindex $entry 1]
    }
    foreach entry [lrange $strip $middle end] {
      lappend east [lindex $entry 1]
    }
    set flops {}
    foreach unit [concat [serpentine $west $band up] [serpentine $east $band down]] {
      lappend flops {*}$unit
    }
    lappend chains $flops
  }
  return $chains
}

proc port_buffer {name location} {
  set block [ifu_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  return $inst
}

proc bterm_location {name} {
  set box [[[ifu_block] findBTerm $name] getBBox]
  return [list [$box xMin] [$box yMin]]
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ifu_block] $name]
    $iterm connect $net
  }
  return $net
}

# Chain scan_in[index] through the flops to scan_out[index]. Each port gets a
# buffer of its own, and the tie that held scan_out low in the RTL is removed.
proc stitch_chain {index flops} {
  set block [ifu_block]
  set in_port "scan_in\[$index\]"
  set out_port "scan_out\[$index\]"

  set in_buffer [port_buffer scan_in_buffer_$index [bterm_location $in_port]]
  [$in_buffer findITerm A] connect [port_net $in_port]
  set previous [odb::dbNet_create $block scan_in_net_$index]
  [$in_buffer findITerm X] connect $previous

  set position 0
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [output_net [$flop findITerm Q] scan_net_${index}_$position]
    incr position
  }

  set out_net [port_net $out_port]
  set driver [$out_net getFirstOutput]
  if {$driver ne "NULL" && ![is_tie_cell [$driver getInst]]} {
    set input [[$driver getInst] findITerm A]
    untie $input
    $input connect $previous
  } else {
    if {$driver ne "NULL"} {
      odb::dbInst_destroy [$driver getInst]
    }
    set out_buffer [port_buffer scan_out_buffer_$index [bterm_location $out_port]]
    [$out_buffer findITerm A] connect $previous
    [$out_buffer findITerm X] connect $out_net
  }
}

# Chains 0 to 6 take the flops of clk and its gated branches, chain 7 those of
# ring_clk.
proc stitch_scan_chains {} {
  set domains {}
  foreach inst [scan_flops] {
    dict lappend domains [clock_source [$inst findITerm CLK]] $inst
  }
  foreach source [dict keys $domains] {
    if {$source ni {clk ring_clk}} {
      error "[llength [dict get $domains $source]] scan flops are clocked from '$source', which has no chain"
    }
  }

  set band [dbu 20]
  set core_chains [chains_by_location [scan_units [dict get $domains clk]] 7 $band]
  set ring_chains [chains_by_location [scan_units [dict get $domains ring_clk]] 1 $band]
  set index 0
  foreach flops [concat $core_chains $ring_chains] {
    stitch_chain $index $flops
    utl::report "Scan: chain $index holds [llength $flops] flops"
    incr index
  }
}
