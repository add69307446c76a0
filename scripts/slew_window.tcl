set low_ns $::env(SLEW_WINDOW_LOW_NS)
set high_ns $::env(SLEW_WINDOW_HIGH_NS)
set odb $::env(SLEW_ODB)

if {![file exists $odb]} {
  puts "FAIL: database $odb is missing"
  puts "SLEW WINDOW FAIL"
  exit 1
}

# DESIGN AT THE SLOW CORNER
read_db $odb
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}

# The flow's own constraints leave scan_en and test_mode free, so every net
# gets a transition, and the tree's clocks are propagated once it is built.
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
cd $::env(IFU_ROOT)
source flow/constraints/igloo_ifu.sdc

# PARASITICS
# The flow's extracted SPEF where it exists, else an extraction of the routed
# wires, else an estimate from placement, which is marked as such.
source $::env(IFU_ROOT)/scripts/parasitics.tcl
set source [load_parasitics $::env(SLEW_SPEF)]

# NETS IN THE WINDOW
# A net's transition is the worst over its pins.
set worst {}
proc note {name slew} {
  global worst
  if {$slew eq "" || $slew eq "INF"} {
    return
  }
  if {![dict exists $worst $name] || $slew > [dict get $worst $name]} {
    dict set worst $name $slew
  }
}
foreach pin [get_pins -hierarchical *] {
  set net [get_nets -quiet -of_objects $pin]
  if {$net ne "" && $net ne "NULL"} {
    note [get_full_name $net] [get_property $pin slew_max]
  }
}

# A port's net carries the port's name.
foreach port [get_ports *] {
  note [get_full_name $port] [get_property $port slew_max]
}

set inside 0
set above 0
dict for {name slew} $worst {
  if {$slew >= $high_ns} {
    incr above
  } elseif {$slew >= $low_ns} {
    incr inside
  }
}
set total [dict size $worst]
if {$total == 0} {
  puts "FAIL: no net has a transition"
  puts "SLEW WINDOW FAIL"
  exit 1
}
set share [expr {100.0 * $inside / $total}]
puts "[file tail $odb] at the slow corner, $source"
puts [format "%d of %d nets between %.2f and %.2f ns (%.2f%%), %d at %.2f ns or above" \
  $inside $total $low_ns $high_ns $share $above $high_ns]
puts "FIGURE slew_window_nets $inside"
puts [format "FIGURE slew_window_pct %.2f" $share]
puts "SLEW WINDOW PASS"
