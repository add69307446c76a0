source $::env(IFU_ROOT)/flow/lib/ifu.tcl

# DESIGN
read_db $::env(CLOCK_ODB)
foreach lib $::env(CLOCK_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built 1
set ifu_mode func
source $::env(IFU_SDC)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}
set block [ifu_block]

# GROUPS
# A sink belongs to the root gate that its tree passes through, and to the
# always-on group when it reaches the clk port without one. Macro clock pins
# form a group of their own, whatever gate feeds them.
proc sink_group {iterm} {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    return macros
  }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq "clk" ? "always-on" : [$bterm getName]}]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return unclocked
    }
    set inst [$driver getInst]
    if {[regexp {^u_gate_([a-z]+)\.} [$inst getName] -> gate]} {
      return $gate
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL"} {
      return unclocked
    }
    set net [$input getNet]
  }
  return unclocked
}

# Clock pins of registers and macros. Clock gates are part of the tree.
proc clock_sinks {} {
  set sinks {}
  foreach inst [[ifu_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set pin [$inst findITerm A_CLK]
    } elseif {[$master isSequential] && [$master getName] ne "sg13g2_slgcp_1"} {
      set pin [$inst findITerm CLK]
    } else {
      continue
    }
    if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
      lappend sinks $pin
    }
  }
  return $sinks
}

# LATENCY
# Latest rising arrival at each sink in ns, propagated clocks.
set latency {}
foreach iterm [clock_sinks] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set pin [get_pins $name]
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival eq "" || $arrival eq "INF" || abs($arrival) > 1e6} {
    continue
  }
  dict lappend latency [sink_group $iterm] $arrival
}

puts [format "%-12s %7s %9s %9s %9s %9s" group sinks "min (ns)" "mean (ns)" "max (ns)" "skew (ns)"]
set everything {}
foreach group {fetch predict refill counters always-on macros ring_clk unclocked} {
  if {![dict exists $latency $group]} {
    continue
  }
  set values [dict get $latency $group]
  if {$group ni {ring_clk unclocked}} {
    lappend everything {*}$values
  }
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  puts [format "%-12s %7d %9.3f %9.3f %9.3f %9.3f" $group [llength $values] $low $mean $high [expr {$high - $low}]]
}
set low [tcl::mathfunc::min {*}$everything]
set high [tcl::mathfunc::max {*}$everything]
puts [format "%-12s %7d %9.3f %9s %9.3f %9.3f" "clk, all" [llength $everything] $low "" $high [expr {$high - $low}]]

# FANOUT OF CLOCK NETS
# The kit's Liberty allows a fanout of 8, clock nets included.
set widest 0
set over 0
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  incr clock_nets
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || ([$iterm getIoType] eq "INPUT")} {
      incr loads
    }
  }
  set widest [expr {max($widest, $loads)}]
  if {$loads > 8} {
    incr over
  }
}
puts [format "clock nets: %d, largest fanout %d, %d above 8" $clock_nets $widest $over]

# ROOT GATES
foreach gate {fetch predict refill counters} {
  set inst [$block findInst u_gate_$gate.u_cell]
  if {$inst eq "NULL"} {
    puts "root gate $gate: not found"
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  set source [expr {$driver eq "NULL" ? "clk port" : "[[$driver getInst] getName] ([[[$driver getInst] getMaster] getName])"}]
  puts "root gate $gate: clock from $source"
}

# HOLD BUFFERS ON MACRO INPUTS
# Repair names its hold buffers hold<N>. Each one on the path from a
# register to a macro input counts once.
set counted {}
set macro_pins 0
foreach inst [all_macros] {
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name eq "A_CLK"} {
      continue
    }
    set net [$iterm getNet]
    set found 0
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        break
      }
      set cell [$driver getInst]
      if {![string match hold* [$cell getName]]} {
        break
      }
      dict set counted [$cell getName] 1
      set found 1
      set net [[$cell findITerm A] getNet]
    }
    incr macro_pins $found
  }
}
proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set hold_total 0
set hold_area 0.0
set macro_hold_area 0.0
set cell_total 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
    continue
  }
  set area [cell_area $inst]
  set cell_total [expr {$cell_total + $area}]
  if {[string match hold* [$inst getName]]} {
    incr hold_total
    set hold_area [expr {$hold_area + $area}]
    if {[dict exists $counted [$inst getName]]} {
      set macro_hold_area [expr {$macro_hold_area + $area}]
    }
  }
}
puts [format "hold buffers: %d in the block (%.0f um2, %.2f%% of cell area)" \
  $hold_total $hold_area [expr {100.0 * $hold_area / $cell_total}]]
puts [format "hold buffers on macro inputs: %d (%.0f um2), on %d macro input pins" \
  [dict size $counted] $macro_hold_area $macro_pins]
