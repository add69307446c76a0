cd $::env(IFU_ROOT)
source flow/lib/ifu.tcl
source flow/eco/parasitics.tcl
set start_time [clock seconds]

# LIBRARIES
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

# BASE LAYOUT
read_db $::env(ECO_BASE_ODB)
define_process_corner -ext_model_index 0 X

# Wire estimates for the nets that the ECO makes, in the base flow's view
# with the capacitance raised by half. On full1 the extraction gave nets of
# over 0.1 pF 1.57 times the capacitance of their global-route estimate, and
# the repair buffers and hold buffers that drive long wires are such nets.
# Unchanged nets keep their extracted parasitics, so the factor reaches only
# the new ones.
set wire_cap_scale 1.5
foreach command {set_layer_rc set_wire_rc} {
  rename $command ${command}_unscaled
  proc $command {args} [string map [list COMMAND $command] {
    set index [lsearch -exact $args -capacitance]
    if {$index >= 0} {
      incr index
      lset args $index [expr {[lindex $args $index] * $::wire_cap_scale}]
    }
    COMMAND_unscaled {*}$args
  }]
}
source flow/scripts/parasitics.tcl
foreach command {set_layer_rc set_wire_rc} {
  rename $command ""
  rename ${command}_unscaled $command
}
source flow/scripts/routing.tcl

# MACRO ROWS
# The SRAMs' abstracts obstruct Metal2 to Metal4 in pieces, so the global
# router counts vertical tracks over a macro that the detailed router cannot
# use. In run full7 the square derivative's closure stage took a new clock
# net north-south over data way D1, and the detailed router's wrong-way
# Metal5 jogs there shorted the macro grid's straps for 64 iterations, while
# the flow's own routing had taken the same tree net round the row's end.
# Where ECO_MACRO_ROW_DETOUR is 1 (the square derivative) the vertical layers
# get no global-route capacity over a macro, 10 um inside its outline so that
# the pins on its edge keep theirs, and a clock repeater whose loads lie
# across a macro row from its driver stands on its loads' side (the rule
# that the flow's global-route hook applies to clock buffers).
set macro_row_detour [expr {[info exists ::env(ECO_MACRO_ROW_DETOUR)] && $::env(ECO_MACRO_ROW_DETOUR)}]
set macro_boxes {}
foreach inst [all_macros] {
  lappend macro_boxes [$inst getBBox]
}
if {$macro_row_detour} {
  set inset [dbu 10]
  foreach box $macro_boxes {
    set region [list [microns [expr {[$box xMin] + $inset}]] [microns [expr {[$box yMin] + $inset}]] \
      [microns [expr {[$box xMax] - $inset}]] [microns [expr {[$box yMax] - $inset}]]]
    foreach layer {Metal2 Metal4} {
      set_global_routing_region_adjustment $region -layer $layer -adjustment 1.0
    }
  }
  utl::report "macro rows: no vertical global-route capacity over [llength $macro_boxes] macros"
}

# 1 if a macro lies wholly between two points in y and overlaps their span
# in x, so that a straight way between them crosses it
proc crosses_macro {a b} {
  lassign $a ax ay
  lassign $b bx by
  foreach box $::macro_boxes {
    if {[$box yMin] > min($ay, $by) && [$box yMax] < max($ay, $by)
        && [$box xMin] < max($ax, $bx) && [$box xMax] > min($ax, $bx)} {
      return 1
    }
  }
  return 0
}

# Worst and total slack by corner, and the pins over the transition limit
proc report_state {label} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set report $::env(ECO_REPORTS)/slew_${label}_$corner.rpt
    report_check_types -scenes $corner -max_slew -max_capacitance -violators > $report
    set file [open $report]
    set violators [regexp -all {VIOLATED} [read $file]]
    close $file
    lappend lines [format "%-9s %-5s setup %7.3f ns (TNS %8.3f)  hold %7.3f ns (TNS %8.3f)  slew and load violations %d" \
      $label $corner \
      [expr {1e9 * [sta::worst_slack_scene $scene max]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene max]}] \
      [expr {1e9 * [sta::worst_slack_scene $scene min]}] [expr {1e9 * [sta::total_negative_slack_scene_cmd $scene min]}] \
      $violators]
  }
  foreach line $lines {
    utl::report $line
  }
  return $lines
}

# CONSTRAINTS
# The base parasitics come from extract.tcl. The SDC places the port budgets
# at the registers' mean clock arrival, which needs the parasitics, and the
# timer keeps what it reduced for that request, so the parasitics are read
# again after the SDC, as sign-off does.
set base_spefs [dict create \
  slow $::env(ECO_REPORTS)/base_slow.spef \
  fast $::env(ECO_REPORTS)/base_fast.spef]
read_corners $base_spefs
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_corners $base_spefs

set summary [report_state before]

# BASE STATE
set block [ifu_block]
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# CLOCK TREE
# The tree is frozen with all of its wires. A register that is resized, or
# moves in legalization, has its whole clock net routed again, which can
# raise the slew of a long tree net past its limit. Registers and clock
# gates therefore keep their cells, and so their places. Marking them
# dont_touch would also stop hold buffers in front of their inputs.
proc clock_nets {} {
  set found [dict create]
  set pending {}
  foreach port {clk ring_clk} {
    lappend pending [[[ifu_block] findBTerm $port] getNet]
  }
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[dict exists $found [$net getName]]} {
      continue
    }
    dict set found [$net getName] $net
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(slgcp|lgcp|buf|inv)_} [[$inst getMaster] getName]]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}
set clock_nets [clock_nets]

set sequential_masters {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isSequential] && ![$master isBlock]} {
      lappend sequential_masters [$master getName]
    }
  }
}
set_dont_use $sequential_masters
utl::report "clock tree: [dict size $clock_nets] nets; [llength $sequential_masters] register and clock gate cells kept from resizing"

proc new_cells {known} {
  set found {}
  foreach inst [[ifu_block] getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend found [$inst getName]
    }
  }
  return $found
}

proc cell_names {} {
  set names {}
  foreach inst [[ifu_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# Only added and resized cells may move, so every other cell is locked while
# the new ones are legalized, and gets its own status back afterwards. A
# resized cell moves only where its larger size no longer fits in place. The
# incremental global route then routes the nets whose pins moved.
proc legalize {} {
  global_route -start_incremental
  set locked {}
  foreach inst [[ifu_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name]
        && [[$inst getMaster] getName] eq [lindex [dict get $::base_cells $name] 0]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  global_route -end_incremental -allow_congestion
}

# PARASITICS OF CHANGED NETS
# The resizer estimates a net that it changes from the net's global route
# only while global routing is the parasitics source. Estimating makes it so,
# and the extraction is then read over the estimates, so that every net the
# ECO leaves alone keeps its extracted parasitics. A database that an earlier
# ECO routed can hold guides that miss a pin of a cell that the earlier round
# moved (RSZ-0074 on the closure database, for a resized buffer's input net,
# also after a new global route), so on such a database the changed nets are
# estimated from placement instead (ECO_PLACEMENT_PARASITICS).
remove_fillers
if {[info exists ::env(ECO_PLACEMENT_PARASITICS)]} {
  estimate_parasitics -placement
} else {
  estimate_parasitics -global_routing
}
read_corners $base_spefs

# REPAIR
# Slews and loads first, then hold. The hold buffers are delay cells, and one
# that ends up driving a long data-way input misses the macro's own 0.595 ns
# slew limit, so slews and loads are repaired again over the hold buffers'
# nets, and hold once more for what that costs. Setup comes last, with the
# hold fixes in place, and a last pass over slews and loads after it. The
# closure stage repairs setup to 0.15 ns (ECO_SETUP_MARGIN), since on full4
# routing took 0.11 ns from its repair at 0.05 ns and ended at -0.090 ns.
set kinds {}
set known [cell_names]
repair_design -slew_margin 15 -cap_margin 15
legalize
dict set kinds buffers [new_cells $known]

# CLOCK SLEW
# Only the base revision's closure changes the tree (ECO_CLOCK_SLEW set). The
# tree builder left two branch nets of full4 at 193 and 203 ps of slew at
# typical, against 150: an always-on net from the block's middle to clock
# gates at both edges, 1,800 um apart, and a refill net reaching the AXI
# ready register 700 um from its buffer. In this session's view at slow the
# always-on gate reads 259 ps, while the worst pin that meets the typical
# limit (a macro clock delay buffer, 143 ps at typical) reads 198 ps, so
# ECO_CLOCK_SLEW is 0.21 ns. A repeater halfway to the worst pin's
# neighbourhood splits each net above it. This follows the first
# legalization, because insert_buffer needs the detailed placer set up (it
# stops with SIGFPE in Opendp::pointOffMacro before).
proc pin_slew {iterm} {
  return [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slew_max]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc iterm_xy {iterm} {
  return [lrange [$iterm getAvgXY] 1 2]
}

# The worst clock pin slew as a list of slew and pin name
proc worst_clock_slew {} {
  set worst [list 0.0 none]
  dict for {name net} [clock_nets] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set slew [pin_slew $iterm]
        if {$slew > [lindex $worst 0]} {
          set worst [list $slew "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        }
      }
    }
  }
  return $worst
}

# A macro's clock pin, or the first of the delay buffers in front of it,
# stays on its net where ECO_CLOCK_SLEW_KEEP_MACROS is 1 (the square
# derivative). In run square1 a repeater took data way D2's clock branch and
# moved the way's capture edge, and hold and setup repair then traded over
# its write data (-0.154 ns before the stage, -0.315 ns after it).
proc macro_clock_load {iterm} {
  set inst [$iterm getInst]
  return [expr {[[$inst getMaster] isBlock] || [string match clkmacro_delay* [$inst getName]]}]
}
set keep_macro_branches [expr {[info exists ::env(ECO_CLOCK_SLEW_KEEP_MACROS)] && $::env(ECO_CLOCK_SLEW_KEEP_MACROS)}]

# Where ECO_CLOCK_SLEW_REGISTERS is 1 (the square derivative) a net is split
# for its register clock pins alone, the pins that sign-off's clock slew
# check judges; buffer and clock gate inputs are left to the transition
# limit. In the third attempt (commit f076fea) two repeaters for clock
# buffer inputs, pins that sign-off does not judge (clkbuf_leaf_9 of the
# fetch tree, 0.220 ns at slow, and the first branch buffer of tag compare
# gate _59213_'s tree, 0.211 ns), stood in the path to that gate's registers
# in the southern channel, and six port registers there then stood 0.675 ns
# after the registers' mean at slow (0.5 ns allowed), where they had stood
# 0.449 ns after it before the stage.
set registers_only [expr {[info exists ::env(ECO_CLOCK_SLEW_REGISTERS)] && $::env(ECO_CLOCK_SLEW_REGISTERS)}]
proc slew_judged {iterm} {
  if {!$::registers_only} {
    return 1
  }
  set master [[$iterm getInst] getMaster]
  return [expr {![$master isBlock] && [$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"}]
}

set clock_repeaters {}
if {[info exists ::env(ECO_CLOCK_SLEW)]} {
  set group_span [dbu 250]
  set near_driver [dbu 150]
  dict for {name net} [clock_nets] {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      continue
    }

    # A repeater copies its driver. Behind a clock gate, a size-1 cell, a
    # strong repeater would only load the gate more, so such a net is reported.
    set repeatable [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]
    set worst_slew 0.0
    set worst {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
        if {![slew_judged $iterm]} {
          continue
        }
        set slew [pin_slew $iterm]
        if {$slew > $worst_slew} {
          set worst_slew $slew
          set worst $iterm
        }
      }
    }
    if {$worst_slew <= $::env(ECO_CLOCK_SLEW)} {
      continue
    }
    if {!$repeatable} {
      utl::warn FLW 2 "clock net $name has [format %.3f $worst_slew] ns of slew behind [[$driver getInst] getName], which is not a buffer"
      continue
    }
    set origin [iterm_xy $driver]
    set seed [iterm_xy $worst]
    set group {}
    set first_load {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $loads {
      set xy [iterm_xy $iterm]
      if {$keep_macro_branches && [macro_clock_load $iterm]} {
        continue
      }
      if {[manhattan $xy $seed] <= $group_span && [manhattan $xy $origin] > $near_driver} {
        if {$first_load eq {}} {
          set first_load $iterm
        }
        lappend group [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        set sum_x [expr {$sum_x + [lindex $xy 0]}]
        set sum_y [expr {$sum_y + [lindex $xy 1]}]
      }
    }
    if {![llength $group]} {
      utl::warn FLW 1 "clock net $name has [format %.3f $worst_slew] ns of slew and no load far from its driver"
      continue
    }
    set x [expr {int(([lindex $origin 0] + $sum_x / [llength $group]) / 2)}]
    set y [expr {int(([lindex $origin 1] + $sum_y / [llength $group]) / 2)}]
    set centroid [list [expr {int($sum_x / [llength $group])}] [expr {int($sum_y / [llength $group])}]]
    if {$macro_row_detour && [crosses_macro $origin $centroid]} {
      lassign $centroid x y
    }
    insert_buffer -load_pins $group -buffer_cell [[[$driver getInst] getMaster] getName] \
      -buffer_name clkrepeater -net_name ${name}_repeated
    # With the macro loads left out, the worst pin may stay on the driver's
    # net, so the repeater is found from a load that it drives.
    set anchor $worst
    if {$keep_macro_branches} {
      set anchor $first_load
    }
    set repeater [[[$anchor getNet] getFirstOutput] getInst]
    $repeater setLocation $x $y
    $repeater setPlacementStatus PLACED
    lappend clock_repeaters [$repeater getName]
    utl::report [format "clock net %s: %.3f ns at slow on %s/%s, repeater %s for %d loads at (%.1f, %.1f) um" \
      $name $worst_slew [[$worst getInst] getName] [[$worst getMTerm] getName] [$repeater getName] \
      [llength $group] [microns $x] [microns $y]]
  }
  if {[llength $clock_repeaters]} {
    legalize
  }
  utl::report [format "clock slew: %d repeaters; worst clock pin after the split %.3f ns at slow (%s)" \
    [llength $clock_repeaters] {*}[worst_clock_slew]]
}
set clock_nets [clock_nets]

set known [cell_names]
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
legalize
dict set kinds hold [new_cells $known]

set known [cell_names]
repair_design -slew_margin 15 -cap_margin 15
legalize
dict lappend kinds buffers {*}[new_cells $known]

set known [cell_names]
repair_timing -hold -hold_margin 0.05 -skip_buffer_removal
legalize
dict lappend kinds hold {*}[new_cells $known]

set known [cell_names]
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0.0}]
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_pin_swap
legalize
dict set kinds setup [new_cells $known]

set known [cell_names]
repair_design -slew_margin 15 -cap_margin 15
legalize
dict lappend kinds buffers {*}[new_cells $known]

check_placement -verbose
foreach inst [all_macros] {
  if {[$inst getLocation] ne [lindex [dict get $base_cells [$inst getName]] 1]} {
    error "macro [$inst getName] moved in the ECO"
  }
}
set summary [concat $summary [report_state repaired]]

# TOUCHED CELLS
# A standard cell is a core cell with a signal pin, as sign-off counts them.
proc is_standard_cell {master} {
  if {![$master isCore]} {
    return 0
  }
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      return 1
    }
  }
  return 0
}

# Cells by kind against the base. A cell counts once, so a resized cell that
# moved counts as resized and moved, and not as moved. Sign-off's share adds
# the added, resized and moved counts and leaves out antenna diodes, so that
# is the one held to the limit.
proc count_touched {} {
  set block [ifu_block]
  set counts [dict create base 0 added 0 diodes 0 resized 0 resized_moved 0 moved 0 removed 0]
  dict for {name entry} $::base_cells {
    if {![is_standard_cell [[ord::get_db] findMaster [lindex $entry 0]]]} {
      continue
    }
    dict incr counts base
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      dict incr counts removed
      continue
    }
    lassign $entry master location
    set is_resized [expr {[[$inst getMaster] getName] ne $master}]
    set is_moved [expr {[$inst getLocation] ne $location}]
    if {$is_resized && $is_moved} {
      dict incr counts resized_moved
    } elseif {$is_resized} {
      dict incr counts resized
    } elseif {$is_moved} {
      dict incr counts moved
    }
  }
  foreach inst [$block getInsts] {
    if {[dict exists $::base_cells [$inst getName]] || ![is_standard_cell [$inst getMaster]]} {
      continue
    }
    if {[string match *antenna* [[$inst getMaster] getName]]} {
      dict incr counts diodes
    } else {
      dict incr counts added
    }
  }
  set sum [expr {[dict get $counts added] + [dict get $counts resized] + 2 * [dict get $counts resized_moved] + [dict get $counts moved]}]
  dict set counts share [expr {100.0 * $sum / [dict get $counts base]}]
  return $counts
}

set counts [count_touched]
utl::report "touched before routing: $counts"
if {[dict get $counts share] > 3.0} {
  error "the ECO touches [format %.2f [dict get $counts share]]% of the base cells, over the specification's 3%"
}

# ROUTING
# The incremental global route has removed the wires of every net whose pins
# changed or moved. The router keeps the wires of every other net and, in its
# first three passes, routes only the nets that have none.
proc unrouted_nets {} {
  set found {}
  foreach net [[ifu_block] getNets] {
    if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      lappend found $net
      if {[llength [$net getGuides]] == 0} {
        error "net [$net getName] has neither wires nor guides"
      }
    }
  }
  return $found
}

# Without global-route parasitics the first repair's nets are made before
# the global router has read the block, and its incremental rounds miss
# them, also when connected again inside one. A whole global route gives
# them guides, but it also gives the routed nets guides that miss their
# wires, and the detailed router then stopped (checkConnectivity break,
# segmentation fault). So the routed nets get their own guides back.
set missing 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getGuides]] == 0
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr missing
  }
}
if {$missing} {
  set kept_guides [dict create]
  foreach net [$block getNets] {
    if {[$net getWire] eq "NULL"} {
      continue
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] \
        [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
        [$guide isJumper] [$guide isConnectedToTerm]]
    }
    dict set kept_guides [$net getName] $guides
  }
  global_route -allow_congestion
  dict for {name guides} $kept_guides {
    set net [$block findNet $name]
    $net clearGuides
    foreach entry $guides {
      lassign $entry layer via_layer box congested jumper to_term
      set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
      $guide setIsJumper $jumper
      $guide setIsConnectedToTerm $to_term
    }
  }
}
utl::report "nets without guides before the last global route: $missing"

# Cells that the first repair resized before the global router had read the
# block keep wires that no longer meet their pins, and the detailed router
# stopped on them (checkConnectivity break). Every net of a resized or moved
# base cell is routed again.
if {[info exists ::env(ECO_PLACEMENT_PARASITICS)]} {
  set stale [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
      continue
    }
    lassign [dict get $base_cells $name] master location
    if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        dict set stale [$net getName] $net
      }
    }
  }
  global_route -start_incremental
  dict for {name net} $stale {
    odb::dbWire_destroy [$net getWire]
    set iterm [lindex [$net getITerms] 0]
    $iterm disconnect
    $iterm connect $net
  }
  global_route -end_incremental -allow_congestion
  utl::report "nets of resized or moved cells routed again: [dict size $stale]"
}
set unrouted [unrouted_nets]
set clock_rerouted {}
foreach net $unrouted {
  if {[dict exists $clock_nets [$net getName]]} {
    lappend clock_rerouted [$net getName]
  }
}
utl::report "clock nets without wires after the repairs: [llength $clock_rerouted] $clock_rerouted"

# A path that turns straight into an extended point is read by the router as
# one diagonal wire (DRT-1010). The router writes no such path, and only the
# extractor's tree order makes them, so any found here means that the
# database was extracted before the ECO.
set turns 0
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  set points {}
  while {[set opcode [$decoder next]] != 12} {
    if {$opcode == 4} {
      lappend points [$decoder getPoint]
    } elseif {$opcode == 5} {
      lassign [$decoder getPoint_ext] x y
      if {[llength $points] >= 2} {
        lassign [lindex $points end-1] x0 y0
        lassign [lindex $points end] x1 y1
        if {($x0 == $x1) != ($x1 == $x)} {
          incr turns
        }
      }
      lappend points [list $x $y]
    } elseif {$opcode == 6 || $opcode == 7} {
      set points [lrange $points end end]
    } elseif {$opcode <= 3} {
      set points {}
    }
  }
}
if {$turns > 0} {
  error "$turns paths turn into an extended point, so the router would read them as diagonals"
}

# MACRO DIODES
# A repair or hold buffer that now drives a macro input, or a gate that a
# macro output now drives, gets the diode beside it that the flow gives each
# of them (place_macro_diodes in flow/lib/ifu.tcl). Each new diode is
# legalized with every other cell locked, and its net is routed again.
set known [cell_names]
global_route -start_incremental
set macro_diodes [place_macro_diodes all]
if {[llength $macro_diodes] > 0} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[dict exists $known [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach name $macro_diodes {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}
global_route -end_incremental -allow_congestion
global_connect
dict set kinds macro_diodes $macro_diodes
set unrouted [unrouted_nets]

# Antennas are repaired on the guides, so that the router runs once. With
# routed nets in the block the repair keeps the wires that it draws along
# the guides of unrouted nets to check them, so those are removed again.
set known [cell_names]
repair_antennas -ratio_margin 20 -iterations 1
dict set kinds diodes [new_cells $known]

# After a whole global route the repair also judges routed nets by their new
# guides, and a diode that it puts on one is not on its wire (checkConnectivity
# break in the detailed router). Such a net is routed again.
set diode_nets 0
foreach name [dict get $kinds diodes] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      lappend unrouted $net
      incr diode_nets
    }
  }
}
set guide_wires 0
foreach net $unrouted {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr guide_wires
  }
}
utl::report "antenna repair on the guides: [llength [dict get $kinds diodes]] diodes, $guide_wires guide wires removed, $diode_nets routed nets to route again"
check_placement -verbose
set unrouted [unrouted_nets]
utl::report "nets without wires before detailed routing: [llength $unrouted] of [llength [$block getNets]]"

# Guides on a vertical layer well inside a macro, which the region
# adjustments above are to prevent; reported for every configuration.
set crossing {}
set inset [dbu 10]
foreach net $unrouted {
  foreach guide [$net getGuides] {
    if {[[$guide getLayer] getDirection] ne "VERTICAL"} {
      continue
    }
    set guide_box [$guide getBox]
    foreach box $macro_boxes {
      if {[$guide_box xMin] > [$box xMin] + $inset && [$guide_box xMax] < [$box xMax] - $inset
          && [$guide_box yMin] < [$box yMax] - $inset && [$guide_box yMax] > [$box yMin] + $inset} {
        lappend crossing [$net getName]
        break
      }
    }
  }
}
set crossing [lsort -unique $crossing]
utl::report "nets to route with vertical guides over a macro: [llength $crossing] [lrange $crossing 0 9]"

set route_start [clock seconds]
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# A wire that the router had to take elsewhere can still break an antenna
# rule, and only then does the router run again.
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  set known [cell_names]
  repair_antennas
  dict lappend kinds diodes {*}[new_cells $known]
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
write_db $::env(ECO_RESULTS)/6_final.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_final.sdc
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_RESULTS)/6_final.v

# The GDS is streamed from a DEF without routing obstructions, as in the base
# flow.
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS)/6_final.def

# FIGURES
# The database is written first, because extraction puts its wires in tree
# order.
read_corners [extract_corners $::env(ECO_RESULTS)/6_final.spef]
set summary [concat $summary [report_state after]]
lappend summary [format "worst clock pin slew at slow, extracted: %.3f ns (%s)" {*}[worst_clock_slew]]

set counts [count_touched]
set hold_count 0
set hold_area 0.0
foreach name [dict get $kinds hold] {
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    incr hold_count
    set master [$inst getMaster]
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
# The resizer names every hold buffer holdN, in the base flow too.
set cell_area 0.0
set all_hold_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_standard_cell $master]} {
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      set all_hold_area [expr {$all_hold_area + $area}]
    }
  }
}
dict with counts {
  lappend summary \
    "cells: $base standard cells in the base; added $added ([llength [dict get $kinds buffers]] repair buffers, [llength [dict get $kinds hold]] hold buffers, [llength [dict get $kinds setup]] setup buffers, [llength $clock_repeaters] clock repeaters) and $diodes diodes; resized in place $resized; resized and moved $resized_moved; moved alone $moved; removed $removed" \
    "macro diodes added: [llength [dict get $kinds macro_diodes]]" \
    "touched: [format %.2f $share]% of the base by sign-off's sum of the kinds" \
    "hold buffers of the ECO: $hold_count cells, [format %.0f $hold_area] um2, [format %.2f [expr {100.0 * $hold_area / $cell_area}]]% of [format %.0f $cell_area] um2 of standard cells" \
    "hold buffers in all: [format %.0f $all_hold_area] um2, [format %.2f [expr {100.0 * $all_hold_area / $cell_area}]]% of the standard cells" \
    "nets rerouted: [llength $unrouted], clock nets among them: [llength $clock_rerouted]" \
    "run time: [format %.1f [expr {([clock seconds] - $start_time) / 60.0}]] min, of which routing [format %.1f $route_minutes] min"
}

set file [open $::env(ECO_REPORTS)/eco.rpt w]
puts $file [join $summary \n]
close $file
utl::report [join $summary \n]
