source $::env(IFU_ROOT)/flow/lib/ifu.tcl

# TARGETS
# IFU_FLOORPLAN names the configuration: base (the ECO revision shares it) or
# square, the derivative. Its plan section gives each target.
set floorplan [expr {[info exists ::env(IFU_FLOORPLAN)] ? $::env(IFU_FLOORPLAN) : "base"}]
if {$floorplan ni {base square}} {
  puts "FAIL configuration: IFU_FLOORPLAN is '$floorplan', base or square expected"
  puts "FLOORPLAN CHECK FAILED (1 failures)"
  exit 1
}
set utilization_pct 53.0
set aspect [expr {$floorplan eq "square" ? 1.0 : 1.6}]
set halo_um 40.0
set channel_um 100.0
set signal_top Metal5
set supply_layer TopMetal1
set data_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tag_master RM_IHPSG13_1P_256x32_c2_bm_bist
set btb_master RM_IHPSG13_1P_256x48_c2_bm_bist
set asynchronous_inputs {rst_n ring_rst_n}

set failures 0
proc result {name ok detail} {
  global failures
  if {$ok} {
    puts "PASS $name: $detail"
  } else {
    puts "FAIL $name: $detail"
    incr failures
  }
}

# DESIGN
read_db $::env(CHECK_ODB)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
set block [ifu_block]
set core [$block getCoreArea]

# SETTINGS
result settings_utilization [expr {$::env(CORE_UTILIZATION) == $utilization_pct}] "CORE_UTILIZATION $::env(CORE_UTILIZATION)"
result settings_aspect [expr {abs(1.0 / $::env(CORE_ASPECT_RATIO) - $aspect) < 0.01}] "CORE_ASPECT_RATIO $::env(CORE_ASPECT_RATIO)"
result settings_layers [expr {$::env(MAX_ROUTING_LAYER) eq $signal_top}] "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

# OUTLINE AND UTILIZATION
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set aspect_tolerance [expr {$floorplan eq "square" ? 0.005 : 0.02}]
result outline_aspect [expr {abs($core_width / $core_height - $aspect) < $aspect_tolerance}] \
  [format "core %.1f x %.1f um, %.3f:1" $core_width $core_height [expr {$core_width / $core_height}]]
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
result die_aspect [expr {abs($die_width - $aspect * $die_height) <= [microns [[[lindex [$block getRows] 0] getSite] getWidth]]}] \
  [format "die %.2f x %.2f um, %.4f:1" $die_width $die_height [expr {$die_width / $die_height}]]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller]} {
    continue
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed_pct [expr {100.0 * $cell_area / ($core_width * $core_height)}]
result utilization [expr {$placed_pct <= $utilization_pct}] \
  [format "%.1f%% of the core placed, room left below %.0f%% for the tree and repair" $placed_pct $utilization_pct]

# MACROS
set macros [all_macros]
if {$floorplan eq "square"} {
  set data_orientations {R0 MX R0 MX}
} else {
  set data_orientations {R0 R0 MX MX}
}
set expected [list \
  [macros_of $data_master] $data_orientations \
  [macros_of $tag_master] $data_orientations \
  [macros_of $btb_master] [expr {$floorplan eq "square" ? "MX" : "R0"}]]
set count [expr {[llength [lindex $expected 0]] + [llength [lindex $expected 2]] + [llength [lindex $expected 4]]}]
result macro_count [expr {[llength $macros] == 9 && $count == 9}] "[llength $macros] macros, 4 data, 4 tag and 1 BTB expected"
foreach {insts orientations} $expected {
  foreach inst $insts orientation $orientations {
    set name [$inst getName]
    result macro_orientation [expr {[$inst getOrient] eq $orientation}] "$name [$inst getOrient], $orientation expected"
    result macro_fixed [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$name [$inst getPlacementStatus]"
    set box [$inst getBBox]
    result macro_inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] \
      "$name inside the core"
    set halo [$inst getHalo]
    result macro_halo [expr {$halo ne "NULL" && min([$halo xMin], [$halo yMin], [$halo xMax], [$halo yMax]) >= [dbu $halo_um]}] "$name halo"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set apart [expr {[$a xMax] <= [$b xMin] || [$b xMax] <= [$a xMin] || [$a yMax] <= [$b yMin] || [$b yMax] <= [$a yMin]}]
    if {!$apart} {
      result macro_overlap 0 "[$first getName] overlaps [$second getName]"
    }
  }
}

lassign [macros_of $data_master] d0 d1 d2 d3
lassign [macros_of $tag_master] t0 t1 t2 t3
set btb [macros_of $btb_master]
proc box_of {inst side} {
  set box [$inst getBBox]
  return [$box $side]
}
if {$floorplan eq "square"} {
  # Data ways D0 on the north edge and D3 on the south edge, each tag way
  # flush with the east edge. Each capture channel, between a row that faces
  # south and one that faces north, is 100 um or more.
  result data_north [expr {[$core yMax] - [box_of $d0 yMax] < [dbu 4]}] "[$d0 getName] on the north edge"
  result data_south [expr {[box_of $d3 yMin] - [$core yMin] < [dbu 4]}] "[$d3 getName] on the south edge"
  foreach inst [list $t0 $t1 $t2 $t3] {
    result tag_east [expr {[$core xMax] - [box_of $inst xMax] < [dbu 4]}] "[$inst getName] on the east edge"
  }
  set north_channel [microns [expr {min([box_of $d0 yMin], [box_of $t0 yMin]) - max([box_of $d1 yMax], [box_of $t1 yMax])}]]
  set south_channel [microns [expr {min([box_of $d2 yMin], [box_of $t2 yMin]) - max([box_of $d3 yMax], [box_of $t3 yMax])}]]
} else {
  # Data ways on the north and south edges, each 100 um or more from its tag row.
  foreach inst [list $d0 $d1] {
    result data_north [expr {[$core yMax] - [box_of $inst yMax] < [dbu 4]}] "[$inst getName] on the north edge"
  }
  foreach inst [list $d2 $d3] {
    result data_south [expr {[box_of $inst yMin] - [$core yMin] < [dbu 4]}] "[$inst getName] on the south edge"
  }
  set north_channel [microns [expr {min([box_of $d0 yMin], [box_of $d1 yMin]) - max([box_of $t0 yMax], [box_of $t1 yMax], [box_of $btb yMax])}]]
  set south_channel [microns [expr {min([box_of $t2 yMin], [box_of $t3 yMin]) - max([box_of $d2 yMax], [box_of $d3 yMax])}]]
}
result channels [expr {$north_channel >= $channel_um && $south_channel >= $channel_um}] \
  [format "capture channels %.1f um north and %.1f um south" $north_channel $south_channel]

# KEEP-OUTS
set intruders {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set reach [dbu $halo_um]
    if {[$box xMax] > [$keep xMin] - $reach && [$box xMin] < [$keep xMax] + $reach &&
        [$box yMax] > [$keep yMin] - $reach && [$box yMin] < [$keep yMax] + $reach} {
      lappend intruders [$inst getName]
      break
    }
  }
}
result keep_out [expr {![llength $intruders]}] "[llength $intruders] cells within $halo_um um of a macro [lrange $intruders 0 4]"

# PIN SIDES
proc side {bterm} {
  set die [[ifu_block] getDieArea]
  set box [$bterm getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box xMin] == [$die xMin]} { return west }
  return none
}
# North and south pins stay clear of the data ways: east of them in the base,
# west of them in the derivative.
if {$floorplan eq "square"} {
  set sides {axi_* north dec_* west ex_* west clk west rst_n west ring_* east scan_* south test_mode south}
} else {
  set sides {axi_* north dec_* east ex_* east clk east rst_n east ring_* west scan_* south test_mode south}
}
set data_east [expr {max([[$d1 getBBox] xMax], [[$d3 getBBox] xMax])}]
set data_west [expr {min([[$d0 getBBox] xMin], [[$d3 getBBox] xMin])}]
set misplaced {}
set supply_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    lappend supply_pins $bterm
    continue
  }
  set wanted ""
  foreach {pattern edge} $sides {
    if {[string match $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set found [side $bterm]
  if {$found ne $wanted} {
    lappend misplaced "$name $found"
  } elseif {$wanted in {north south} && $floorplan eq "base" && [[$bterm getBBox] xMin] < $data_east} {
    lappend misplaced "$name above or below a data way"
  } elseif {$wanted in {north south} && $floorplan eq "square" && [[$bterm getBBox] xMax] > $data_west} {
    lappend misplaced "$name above or below a data way"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > [[[$block getTech] findLayer $signal_top] getRoutingLevel]} {
        lappend misplaced "$name above $signal_top"
      }
    }
  }
}
result pin_sides [expr {![llength $misplaced]}] "[llength $misplaced] signal pins off their edge [lrange $misplaced 0 4]"

# SUPPLY
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set layers {}
  foreach bterm [$net getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
  }
  result supply_pins [expr {[llength $layers] && [lsort -unique $layers] eq $supply_layer}] "$net_name pins on [lsort -unique $layers]"
  set wires {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend wires [[$box getTechLayer] getName]
      }
    }
  }
  result supply_top [expr {"TopMetal2" ni $wires}] "$net_name grid on [lsort -unique $wires]"
  result supply_grid [expr {![catch {check_power_grid -net $net_name} message]}] "$net_name grid in one piece"
}
set floating {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply_pins_connected [expr {![llength $floating]}] "[llength $floating] supply pins open [lrange $floating 0 4]"

# PLACEMENT LEGALITY
result placement [expr {![catch {check_placement -verbose} message]}] "check_placement $message"

# SCAN
proc through_buffers {net} {
  # the SCD pins and output ports that a net reaches through buffers
  set reached {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend reached {*}[through_buffers [[$inst findITerm X] getNet]]
    } elseif {$pin eq "SCD" && [is_scan_flop $inst]} {
      lappend reached $inst
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend reached [$bterm getName]
    }
  }
  return $reached
}

proc source_port {net} {
  # the port behind a net, through buffers
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return ""
}

set plain {}
foreach inst [$block getInsts] {
  if {[dict exists $::scan_twin [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
set flops [scan_flops]
result scan_flops [expr {![llength $plain] && [llength $flops]}] "[llength $flops] scan flops, [llength $plain] plain flops left"

set enables {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && ([$enable getNet] eq "NULL" || [source_port [$enable getNet]] ne "scan_en")} {
    lappend enables [$inst getName]
  }
}
result scan_enable [expr {![llength $enables]}] "[llength $enables] scan or clock-gate enables not on scan_en [lrange $enables 0 4]"

set stitched [expr {[[$block findBTerm {scan_in[0]}] getNet] ne "NULL" && [llength [through_buffers [[$block findBTerm {scan_in[0]}] getNet]]]}]
if {!$stitched} {
  result scan_chains 0 "scan_in\[0\] reaches no scan flop: chains not stitched"
} else {
  set seen {}
  for {set chain 0} {$chain < 8} {incr chain} {
    set domain [expr {$chain < 7 ? "clk" : "ring_clk"}]
    set reached [through_buffers [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    set length 0
    set problems {}
    set last ""
    while {[llength $reached] == 1 && [lindex $reached 0] ne "scan_out\[$chain\]"} {
      set flop [lindex $reached 0]
      if {![string match *dbInst* $flop]} {
        lappend problems "reaches port $flop"
        break
      }
      if {[dict exists $seen [$flop getName]]} {
        lappend problems "[$flop getName] twice"
        break
      }
      dict set seen [$flop getName] $chain
      if {[clock_source [$flop findITerm CLK]] ne $domain} {
        lappend problems "[$flop getName] off $domain"
      }
      set last $flop
      incr length
      set reached [through_buffers [[$flop findITerm Q] getNet]]
    }
    if {[llength $reached] != 1 || [lindex $reached 0] ne "scan_out\[$chain\]"} {
      lappend problems "ends at '$reached'"
    }
    if {$last ne "" && [string match *first_stage* [$last getName]]} {
      lappend problems "ends on synchronizer stage [$last getName]"
    }
    result scan_chain_$chain [expr {![llength $problems] && $length > 0}] "$length flops on $domain [lrange $problems 0 3]"
  }
  result scan_coverage [expr {[dict size $seen] == [llength $flops]}] "[dict size $seen] of [llength $flops] scan flops on a chain"
}

# CONSTRAINTS
# Any warning while the constraints are read is a name that matches nothing.
sta::redirect_string_begin
read_sdc $::env(IFU_SDC)
set reading [sta::redirect_string_end]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $reading]
result sdc_matches [expr {![llength $warnings]}] "[llength $warnings] warnings [lrange $warnings 0 2]"

sta::redirect_string_begin
set clean [check_setup -verbose -no_clock -unconstrained_endpoints -loops -generated_clocks -multiple_clock -no_output_delay]
set report [sta::redirect_string_end]
result check_setup $clean [string trim $report]

sta::redirect_string_begin
check_setup -verbose -no_input_delay
set report [sta::redirect_string_end]
set missing {}
foreach line [lrange [split [string trim $report] "\n"] 1 end] {
  if {[string trim $line] ni $asynchronous_inputs} {
    lappend missing [string trim $line]
  }
}
result input_delays [expr {![llength $missing]}] "inputs without a delay besides $asynchronous_inputs: [lrange $missing 0 4]"

puts "[expr {$failures ? "FLOORPLAN CHECK FAILED" : "FLOORPLAN CHECK PASSED"}] ($failures failures)"
exit [expr {$failures ? 1 : 0}]
