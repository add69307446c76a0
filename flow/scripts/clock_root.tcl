# The four root gates and the always-on root buffer are placed together at the
# centroid of the clock sinks, and a chain of sized buffers carries clk from
# its pin to them. The tree builder leaves the chain alone, since it does not
# rebuild a net that one of its own buffers drives, and starts each gate's
# tree at the cluster. Buffers of the netlist's own type are passed through.
set block [ifu_block]
set root_buffer $::env(IFU_CLOCK_ROOT_BUFFER)
set stage_length $::env(IFU_CLOCK_STAGE_UM)

proc clock_load_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# insert_buffer may add a number to the names that it is given, so the new
# buffer is found from one of its loads.
proc buffer_of {iterm} {
  return [[[$iterm getNet] getFirstOutput] getInst]
}

proc place_cell {inst x y} {
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# SINKS
# Every register and macro clock pin in the clk domain, reached through the
# root gates, the synthesized gates and any buffer.
set clk_net [$block findNet clk]
set sum_x 0.0
set sum_y 0.0
set count 0
set pending [list $clk_net]
set seen [dict create]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  foreach iterm [clock_load_pins $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set output [$inst getFirstOutput]
    if {[regexp {^sg13g2_(slgcp|lgcp|buf|inv)_} [$master getName]]} {
      if {$output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
      continue
    }
    if {[$master isBlock] || [$master isSequential]} {
      set location [$iterm getAvgXY]
      set sum_x [expr {$sum_x + [lindex $location 1]}]
      set sum_y [expr {$sum_y + [lindex $location 2]}]
      incr count
    }
  }
}
if {$count == 0} {
  error "clock_root: no sinks found below clk"
}
set center_x [expr {$sum_x / $count}]
set center_y [expr {$sum_y / $count}]
utl::report [format "Clock root: %d sinks, centroid (%.1f, %.1f) um" $count \
  [microns $center_x] [microns $center_y]]

# ROOT CLUSTER
set gates {}
foreach name {fetch predict refill counters} {
  set inst [$block findInst u_gate_$name.u_cell]
  if {$inst eq "NULL"} {
    error "clock_root: root gate u_gate_$name.u_cell not found"
  }
  lappend gates $inst
}
set always_on {}
foreach iterm [clock_load_pins $clk_net] {
  if {[lsearch -exact $gates [$iterm getInst]] < 0} {
    lappend always_on $iterm
  }
}
insert_buffer -load_pins [lmap iterm $always_on {iterm_name $iterm}] -buffer_cell $root_buffer \
  -buffer_name clkroot_always_on -net_name clk_always_on
set always_on_root [buffer_of [lindex $always_on 0]]
$always_on_root setSourceType NETLIST

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set spread [expr {4 * $row_height}]
set members [concat $gates [list $always_on_root]]
set index 0
foreach inst $members {
  place_cell $inst [expr {$center_x + (($index % 3) - 1) * $spread}] \
    [expr {$center_y + (($index / 3) - 0.5) * $spread}]
  incr index
}

# TRUNK
# One buffer drives the cluster, and further buffers stand every stage length
# on the straight line back to the pin.
set clock_port [$block findBTerm clk]
set port_box [[lindex [$clock_port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0}]
set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0}]
set distance [expr {abs($center_x - $port_x) + abs($center_y - $port_y)}]
set stages [expr {max(1, int(ceil([microns $distance] / $stage_length)))}]
for {set stage $stages} {$stage >= 1} {incr stage -1} {
  set loads [clock_load_pins [$clock_port getNet]]
  insert_buffer -load_pins [lmap iterm $loads {iterm_name $iterm}] -buffer_cell $root_buffer \
    -buffer_name clkroot_trunk_$stage -net_name clk_trunk_$stage
  set fraction [expr {double($stages - $stage) / $stages}]
  place_cell [buffer_of [lindex $loads 0]] \
    [expr {$center_x + ($port_x - $center_x) * $fraction}] \
    [expr {$center_y + ($port_y - $center_y) * $fraction}]
}
utl::report [format "Clock root: trunk of %d %s over %.0f um" $stages $root_buffer [microns $distance]]

# GATE OUTPUTS
# The kit's only clock gate is a size-1 cell, which reached 0.7 ns of slew on
# the wire to its tree's first buffer. Each gate drives a strong buffer beside
# it, and its tree starts from that buffer.
#
# In the square derivative (IFU_CLOCK_GATE_SPLIT) a synthesized gate's
# registers can lie on both sides of a macro row: a tag compare gate drives
# its way's data capture flops in a channel and its tag capture flops in the
# central band (run square1, where such trees ran around a data way and six
# of their pins broke the clock slew limit). The gate's loads are grouped by
# y, a new group starting after a gap of more than IFU_GATE_SPLIT_GAP_UM, and
# each group away from the gate gets a buffer of the root's size at its
# centroid, driven from the gate's buffer, so that its tree starts on its own
# side of the row.
set split_gates [expr {[info exists ::env(IFU_CLOCK_GATE_SPLIT)] && $::env(IFU_CLOCK_GATE_SPLIT)}]
set gate_branches 0
proc split_gate_loads {gate buffer loads} {
  set gap [dbu $::env(IFU_GATE_SPLIT_GAP_UM)]
  set located {}
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $y $x $iterm]
  }
  set located [lsort -integer -index 0 $located]
  set groups {}
  set group {}
  set last_y {}
  foreach entry $located {
    set y [lindex $entry 0]
    if {$last_y ne {} && $y - $last_y > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
    set last_y $y
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    return 0
  }
  # The gate's own group is the one nearest to it in y.
  lassign [$gate getLocation] gate_x gate_y
  set home 0
  set best {}
  set index 0
  foreach group $groups {
    set low [lindex $group 0 0]
    set high [lindex $group end 0]
    set distance [expr {$gate_y < $low ? $low - $gate_y : ($gate_y > $high ? $gate_y - $high : 0)}]
    if {$best eq {} || $distance < $best} {
      set best $distance
      set home $index
    }
    incr index
  }
  set branches 0
  set index 0
  foreach group $groups {
    if {$index != $home} {
      set sum_x 0
      set sum_y 0
      set names {}
      foreach entry $group {
        lassign $entry y x iterm
        incr sum_x $x
        incr sum_y $y
        lappend names [iterm_name $iterm]
      }
      set count [llength $group]
      insert_buffer -load_pins $names -buffer_cell $::env(IFU_CLOCK_ROOT_BUFFER) \
        -buffer_name clkgate_branch -net_name [[[$buffer findITerm X] getNet] getName]_branch_$index
      set branch [buffer_of [lindex $group 0 2]]
      $branch setSourceType NETLIST
      place_cell $branch [expr {$sum_x / $count}] [expr {$sum_y / $count}]
      utl::report [format "Clock root: gate %s, %d of its %d loads behind %s at (%.1f, %.1f) um" \
        [$gate getName] $count [llength $loads] [$branch getName] \
        [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
      incr branches
    }
    incr index
  }
  return $branches
}

set gate_buffers 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
    continue
  }
  set output [$inst findITerm GCLK]
  set loads [clock_load_pins [$output getNet]]
  if {![llength $loads]} {
    continue
  }
  insert_buffer -load_pins [lmap iterm $loads {iterm_name $iterm}] -buffer_cell $root_buffer \
    -buffer_name clkgate_buffer -net_name [[$output getNet] getName]_buffered
  set buffer [buffer_of [lindex $loads 0]]
  $buffer setSourceType NETLIST
  lassign [$inst getLocation] x y
  place_cell $buffer $x $y
  incr gate_buffers
  if {$split_gates && ![string match u_gate_* [$inst getName]]} {
    incr gate_branches [split_gate_loads $inst $buffer $loads]
  }
}
utl::report "Clock root: $gate_buffers gate output buffers"
if {$split_gates} {
  utl::report "Clock root: $gate_branches gate branches split off by macro row"
}
detailed_placement
