set step $::env(VIEWS_CHECK_STEP)
set views $::env(VIEWS_CHECK_DIR)
set supplies {VDD VSS}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc finish {} {
  global failures
  exit [expr {$failures > 0}]
}

proc require {paths} {
  foreach path $paths {
    if {![file exists $path]} {
      fail "$path is missing"
    }
  }
  if {$::failures > 0} {
    finish
  }
}

proc examples {items} {
  return [join [lrange [lsort $items] 0 4] " "]
}

# LAYOUT ABSTRACT
# The block's LEF needs nothing from the kit but its layers.
if {$step eq "lef"} {
  require [list $::env(VIEWS_TECH_LEF) $views/igloo_ifu.lef $views/igloo_ifu.v]
  read_lef $::env(VIEWS_TECH_LEF)
  read_lef $views/igloo_ifu.lef
  set master [[ord::get_db] findMaster igloo_ifu]
  if {$master eq "NULL"} {
    fail "igloo_ifu.lef has no macro igloo_ifu"
    finish
  }

  # Ports of the netlist
  set ports {}
  set netlist [open $views/igloo_ifu.v]
  set inside 0
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*module\s+igloo_ifu\M} $line]} {
      set inside 1
    } elseif {$inside && [regexp {^\s*(wire|endmodule)\M} $line]} {
      break
    } elseif {$inside && [regexp {^\s*(?:input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^\s;]+)\s*;} $line -> msb lsb name]} {
      if {$name in $supplies} {
        continue
      }
      if {$msb eq ""} {
        lappend ports $name
        continue
      }
      for {set bit [expr {min($msb, $lsb)}]} {$bit <= max($msb, $lsb)} {incr bit} {
        lappend ports "$name\[$bit\]"
      }
    }
  }
  close $netlist
  if {[llength $ports] == 0} {
    fail "igloo_ifu.v declares no ports for module igloo_ifu"
  }

  # Signal pins
  set pins {}
  set pin_layers [dict create]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    lappend pins [$mterm getName]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr pin_layers [[$box getTechLayer] getName]
      }
    }
  }
  puts "[llength $pins] signal pins (shapes by layer: $pin_layers), igloo_ifu.v has [llength $ports] ports besides supplies"
  if {[llength $pins] != [llength $ports]} {
    fail "[llength $pins] signal pins in igloo_ifu.lef against [llength $ports] ports in igloo_ifu.v"
  }
  set unmatched_pins [lmap pin $pins {if {$pin in $ports} continue; set pin}]
  set unmatched_ports [lmap port $ports {if {$port in $pins} continue; set port}]
  if {[llength $unmatched_pins] > 0} {
    fail "[llength $unmatched_pins] signal pins are not ports of igloo_ifu.v: [examples $unmatched_pins]"
  }
  if {[llength $unmatched_ports] > 0} {
    fail "[llength $unmatched_ports] ports of igloo_ifu.v have no pin: [examples $unmatched_ports]"
  }

  # Supply pins
  foreach supply $supplies {
    set mterm [$master findMTerm $supply]
    if {$mterm eq "NULL"} {
      fail "no $supply pin"
      continue
    }
    set layers [dict create]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        dict incr layers [[$box getTechLayer] getName]
      }
    }
    puts "$supply [$mterm getSigType], shapes by layer: $layers"
    if {[dict size $layers] == 0} {
      fail "$supply has no shapes"
    } elseif {[dict keys $layers] ne "TopMetal1"} {
      fail "$supply has shapes on [dict keys $layers], not on TopMetal1 alone"
    }
  }

  # Obstructions
  set layers {}
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $layers} {
      lappend layers $layer
    }
  }
  if {[llength $layers] == 0} {
    fail "no obstruction"
  } else {
    puts "obstructions on $layers"
  }
  finish
}

# TIMING MODELS
# Each view's arcs are counted by OpenSTA from its own library. The delays
# come from the text, because OpenSTA gives no table values to Tcl.
proc clock_to_output {path} {
  set delays [dict create]
  set file [open $path]
  set depth 0
  set timing_depth -1
  set table ""
  foreach line [split [read $file] \n] {
    regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin
    regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related
    regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
    regexp {^\s*(\w+)\s*\(.*\)\s*\{} $line -> table
    if {[regexp {^\s*timing\s*\(\s*\)} $line]} {
      set timing_depth $depth
      set related ""
      set type ""
      set edges {}
    } elseif {$table in {cell_rise cell_fall} && [regexp {^\s*values\s*\(\s*"\s*([-+0-9.eE]+)} $line -> value]} {
      lappend edges $value
      set table ""
    }
    incr depth [regexp -all {\{} $line]
    incr depth -[regexp -all {\}} $line]
    if {$timing_depth >= 0 && $depth == $timing_depth} {
      set timing_depth -1
      if {$type in {rising_edge falling_edge} && [llength $edges] > 0} {
        dict set delays "$related -> $pin" [tcl::mathfunc::max {*}$edges]
      }
    }
  }
  close $file
  return $delays
}

if {$step eq "liberty"} {
  set slow $::env(VIEWS_SLOW_CORNER)
  set fast $::env(VIEWS_FAST_CORNER)
  require [list $views/igloo_ifu_$slow.lib $views/igloo_ifu_$fast.lib]

  # Arcs by OpenSTA
  # The library that a read adds is found by its handle, so that two views
  # with one library name are still told apart.
  set roles {setup setup hold hold {Reg Clk to Q} clock-to-output}
  foreach corner [list $slow $fast] {
    set before [get_libs -quiet *]
    read_liberty $views/igloo_ifu_$corner.lib
    set library ""
    foreach lib [get_libs -quiet *] {
      if {$lib ni $before} {
        set library $lib
      }
    }
    set cell NULL
    if {$library ne ""} {
      set cell [$library find_liberty_cell igloo_ifu]
    }
    if {$cell eq "NULL"} {
      fail "$corner: igloo_ifu_$corner.lib has no cell igloo_ifu"
      finish
    }
    set clocks {}
    foreach pin [get_lib_pins -of_objects $cell] {
      if {[get_property $pin is_clock]} {
        lappend clocks [get_name $pin]
      }
    }
    set count($corner) [dict create setup 0 hold 0 clock-to-output 0]
    foreach arc_set [$cell timing_arc_sets] {
      set role [$arc_set role]
      if {[dict exists $roles $role]} {
        dict incr count($corner) [dict get $roles $role]
      }
    }
    puts "$corner: library [$library name], clock pins [lsort $clocks]"
    puts "$corner: [dict get $count($corner) setup] setup, [dict get $count($corner) hold] hold,\
      [dict get $count($corner) clock-to-output] clock-to-output arcs"
    foreach clock {clk ring_clk} {
      if {$clock ni $clocks} {
        fail "$corner: $clock is not a clock pin"
      }
    }

    # Delays from the text
    # An arc's delay is the later of its cell_rise and cell_fall at the first
    # index, the lightest load in the table.
    set delay($corner) [clock_to_output $views/igloo_ifu_$corner.lib]
    if {[dict size $delay($corner)] != [dict get $count($corner) clock-to-output]} {
      fail "$corner: [dict size $delay($corner)] clock-to-output tables in the text against\
        [dict get $count($corner) clock-to-output] arcs read by OpenSTA"
    }
  }

  foreach kind {setup hold clock-to-output} {
    if {[dict get $count($slow) $kind] != [dict get $count($fast) $kind]} {
      fail "[dict get $count($fast) $kind] $kind arcs at $fast against [dict get $count($slow) $kind] at $slow"
    }
  }

  # Fast against slow
  set ratios {}
  set not_faster {}
  dict for {arc slow_ns} $delay($slow) {
    if {![dict exists $delay($fast) $arc]} {
      fail "clock-to-output arc $arc is missing at $fast"
      continue
    }
    set fast_ns [dict get $delay($fast) $arc]
    if {$fast_ns >= $slow_ns} {
      lappend not_faster $arc
    }
    if {$slow_ns > 0.0} {
      lappend ratios [list [expr {$fast_ns / $slow_ns}] $arc $fast_ns $slow_ns]
    }
  }
  dict for {arc fast_ns} $delay($fast) {
    if {![dict exists $delay($slow) $arc]} {
      fail "clock-to-output arc $arc is missing at $slow"
    }
  }
  if {[llength $not_faster] > 0} {
    set arc [lindex $not_faster 0]
    fail [format "fast clock-to-output not below slow on %d of %d arcs (%s %.3f ns at %s, %.3f ns at %s)" \
      [llength $not_faster] [dict size $delay($slow)] $arc [dict get $delay($fast) $arc] $fast \
      [dict get $delay($slow) $arc] $slow]
  }
  if {[llength $ratios] == 0} {
    fail "no clock-to-output arc common to both views"
    finish
  }
  set ratios [lsort -real -index 0 $ratios]
  set n [llength $ratios]
  set median [expr {([lindex $ratios [expr {($n - 1) / 2}] 0] + [lindex $ratios [expr {$n / 2}] 0]) / 2.0}]
  lassign [lindex $ratios [expr {$n / 2}]] ratio arc fast_ns slow_ns
  puts [format "fast to slow clock-to-output: median %.2f over %d arcs (%s %.2f ns against %.2f ns)" \
    $median $n $arc $fast_ns $slow_ns]
  lassign [lindex $ratios end] ratio arc fast_ns slow_ns
  puts [format "fast to slow clock-to-output: highest %.2f (%s %.2f ns against %.2f ns)" $ratio $arc $fast_ns $slow_ns]
  if {$median > $::env(VIEWS_CHECK_RATIO_MAX)} {
    fail [format "fast clock-to-output at a median of %.2f of the slow one, above %.2f" \
      $median $::env(VIEWS_CHECK_RATIO_MAX)]
  }
  finish
}

# NETLISTS
# The kit's standard-cell Liberty has no supply pins, so every supply
# connection of the netlist with supply pins draws a warning. Those are
# counted and passed, and any other message of the read or the link fails.
if {$step eq "netlist"} {
  set libs $::env(VIEWS_LIBS)
  require [list $views/igloo_ifu.v $views/igloo_ifu_pg.v {*}$libs]
  foreach lib $libs {
    read_liberty $lib
  }

  foreach netlist {igloo_ifu.v igloo_ifu_pg.v} {
    sta::redirect_string_begin
    set error [catch {
      read_verilog $views/$netlist
      link_design igloo_ifu
    } linked]
    set messages [sta::redirect_string_end]
    if {$error || !$linked} {
      fail "$netlist does not link: $linked"
      continue
    }
    set supply_warnings 0
    set others {}
    foreach line [split $messages \n] {
      if {$netlist eq "igloo_ifu_pg.v" && [regexp {port (VDD|VSS|VDDARRAY)!? not found} $line]} {
        incr supply_warnings
      } elseif {[regexp {^(Warning|Error)} $line]} {
        lappend others $line
      }
    }
    set instances($netlist) [llength [get_cells *]]
    set summary "$netlist: linked, $instances($netlist) instances, [llength [get_ports *]] ports"
    if {$supply_warnings > 0} {
      append summary ", $supply_warnings supply connections without a Liberty pin"
    }
    puts $summary
    if {[llength $others] > 0} {
      fail "$netlist: [llength $others] messages from the read and link, the first: [lindex $others 0]"
    }
  }
  if {[array size instances] == 2 && $instances(igloo_ifu.v) != $instances(igloo_ifu_pg.v)} {
    fail "$instances(igloo_ifu_pg.v) instances in igloo_ifu_pg.v against $instances(igloo_ifu.v) in igloo_ifu.v"
  }
  finish
}

# TIMING ON THE VIEWS
if {$step eq "timing"} {
  set corner $::env(VIEWS_CORNER)
  set mode $::env(VIEWS_MODE)
  set libs $::env(VIEWS_LIBS)
  set spef $views/igloo_ifu_$corner.spef
  set sdc $views/igloo_ifu_$mode.sdc
  require [list $views/igloo_ifu.v $spef $sdc {*}$libs]
  foreach lib $libs {
    read_liberty $lib
  }
  read_verilog $views/igloo_ifu.v
  if {![link_design igloo_ifu]} {
    fail "igloo_ifu.v does not link"
    finish
  }

  sta::redirect_string_begin
  set error [catch {read_spef $spef} message]
  set messages [sta::redirect_string_end]
  if {$error} {
    fail "$corner: [file tail $spef] does not read: $message"
    finish
  }
  set others [lsearch -all -inline -regexp [split $messages \n] {^(Warning|Error)}]
  if {[llength $others] > 0} {
    fail "$corner: [llength $others] messages reading [file tail $spef], the first: [lindex $others 0]"
  }

  read_sdc $sdc
  if {[llength [all_clocks]] == 0} {
    fail "$mode: [file tail $sdc] defines no clock"
  }
  foreach clock [all_clocks] {
    if {![get_property $clock is_propagated]} {
      puts "$corner $mode: [get_name $clock] is ideal in the SDC and is propagated here"
      set_propagated_clock $clock
    }
  }

  # Annotation
  # A driver whose pin connects to nothing else has no wire, and so no
  # parasitics: the clock tree's dummy loads, unread inputs and unused SRAM
  # outputs. Any other unannotated driver fails.
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set unannotated ""
  set partial ""
  set section ""
  set no_wire 0
  set wired {}
  foreach line [split $report \n] {
    if {[regexp {^Found (\d+) unannotated driver} $line -> unannotated]} {
      set section unannotated
    } elseif {[regexp {^Found (\d+) partially unannotated driver} $line -> partial]} {
      set section partial
    } elseif {[regexp {^\s+(\S+)} $line -> name]} {
      set pin [sta::find_pin $name]
      if {$pin in {"" NULL}} {
        fail "$corner $mode: unannotated driver $name is not in the netlist"
        continue
      }
      set connections 0
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        $iterator next
        incr connections
      }
      $iterator finish
      if {$section eq "unannotated" && $connections == 1} {
        incr no_wire
      } else {
        lappend wired $name
      }
    }
  }
  if {$unannotated eq "" || $partial eq ""} {
    fail "$corner $mode: no count in the annotation report"
  }
  puts "$corner $mode: $unannotated drivers unannotated ($no_wire without wire), $partial partially"
  if {[llength $wired] > 0} {
    fail "$corner $mode: [llength $wired] drivers with loads lack parasitics: [examples $wired]"
  }

  # Slack
  foreach {check side} {setup -max hold -min} {
    set slack [worst_slack $side]
    if {![string is double -strict $slack] || abs($slack) >= 1e30} {
      fail "$corner $mode: no $check slack"
    } else {
      puts [format "%s %s: worst %s slack %.3f ns" $corner $mode $check $slack]
    }
  }
  finish
}

fail "no step $step"
finish
