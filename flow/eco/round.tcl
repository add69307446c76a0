# THE DERIVATIVE'S LAST ROUND
# Two edits on the square derivative's routed closure database, each made
# where the routed layout shows its cause, after which only the nets that
# they touch are routed again:
#
# 1. Far-side clock branches. Where a synthesized clock gate's registers lie
#    across a macro row, the flow's clock root step (clock_root.tcl) puts a
#    branch buffer (clkgate_branch) at the far group's centroid. The tree
#    builder then treats that buffer as a lone sink and puts two levels of
#    its own in front of it at the same place, each driving only the next.
#    In run full13 the three tag compare branches that cross a macro row had
#    these four buffers within 25 um, and six of their data capture
#    registers, which drive decode's outputs, stood 0.516 ns after the port
#    registers' mean clock arrival at slow against sign-off's 0.5 ns. The
#    round removes the tree's second level and the branch buffer, so the
#    first level drives the branch's tree root directly.
#
# 2. Hold on routed parasitics. The closure stage repairs hold on the routed
#    layout's parasitics, but a buffer that its last slew repair puts in is
#    judged on estimates; in run full13 one data way address pin, behind such
#    a wire buffer, read +0.057 ns at fast before routing and -0.055 ns after
#    it, and a second repair_timing round on estimates for the nets that it
#    changes did not see the miss. Here every endpoint whose hold slack at
#    fast, on this database's extraction, is under ROUND_HOLD_MARGIN gets a
#    delay cell in front of its pin, the smallest of the kit's three that
#    meets the margin while setup at slow keeps ROUND_SETUP_MARGIN.
#
# Every other cell stays where it is, and every other net keeps its wires.
cd $::env(IFU_ROOT)
source flow/lib/ifu.tcl
source flow/eco/parasitics.tcl
set start_time [clock seconds]
set hold_margin $::env(ROUND_HOLD_MARGIN)
set setup_margin $::env(ROUND_SETUP_MARGIN)

# LIBRARIES AND LAYOUT
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_BASE_ODB)
define_process_corner -ext_model_index 0 X
source flow/scripts/parasitics.tcl
source flow/scripts/routing.tcl
set block [ifu_block]

# CONSTRAINTS AND PARASITICS
# The base's extraction (extract.tcl, a session of its own) over placement
# estimates, so that a net that the round changes is estimated again by the
# resizer and every other net keeps its extracted parasitics. The SDC places
# the port budgets at the registers' mean clock arrival, so the parasitics
# are read again after it, as in the ECO script.
set base_spefs [dict create \
  slow $::env(ECO_REPORTS)/base_slow.spef \
  fast $::env(ECO_REPORTS)/base_fast.spef]
estimate_parasitics -placement
read_corners $base_spefs
set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
read_corners $base_spefs

proc worst {corner kind} {
  return [expr {1e9 * [sta::worst_slack_scene [sta::find_scene $corner] $kind]}]
}

proc report_state {label} {
  set line [format "%-8s setup at slow %7.3f ns, hold at fast %7.3f ns, hold at slow %7.3f ns" \
    $label [worst slow max] [worst fast min] [worst slow min]]
  utl::report $line
  return $line
}

proc pin_arrival {name} {
  return [get_property [get_pins $name] arrival_max_rise]
}

set summary [list [report_state before]]
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
set touched_nets [dict create]
proc touch {net} {
  if {$net ne "NULL" && ![$net isSpecial]} {
    dict set ::touched_nets [$net getName] 1
  }
}

# Fillers out before any edit. The detailed placer is set up by a first
# legalization with every cell locked, since insert_buffer needs it (the ECO
# script's note).
remove_fillers
proc legalize {} {
  set locked {}
  foreach inst [[ifu_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $::base_cells $name] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
legalize

# The removal of the fillers leaves the estimator with nets to update, and
# the resizer's edits stop on that (EST-0104), so the placement estimates and
# the extraction over them are read once more before the first edit.
estimate_parasitics -placement
read_corners $base_spefs

# 1. FAR-SIDE CLOCK BRANCHES
proc driver_of {inst} {
  set net [[$inst findITerm A] getNet]
  return [[$net getFirstOutput] getInst]
}

proc load_count {inst} {
  set count 0
  foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc is_buffer {inst} {
  return [string match sg13g2_buf_* [[$inst getMaster] getName]]
}

set collapse_span [dbu 30]
set removed {}
foreach branch [$block getInsts] {
  if {![string match clkgate_branch* [$branch getName]]} {
    continue
  }
  set upper [driver_of $branch]
  set top [driver_of $upper]
  if {![is_buffer $upper] || ![is_buffer $top] || [load_count $upper] != 1 || [load_count $top] != 1} {
    utl::report "clock branch [$branch getName]: not behind two single-load buffers, kept"
    continue
  }
  lassign [$top getLocation] x y
  set far 0
  foreach inst [list $upper $branch] {
    lassign [$inst getLocation] ix iy
    if {abs($ix - $x) + abs($iy - $y) > $collapse_span} {
      set far 1
    }
  }
  if {$far} {
    utl::report "clock branch [$branch getName]: its two drivers stand apart, kept"
    continue
  }
  if {[load_count $branch] != 1} {
    utl::report "clock branch [$branch getName]: drives more than its tree root, kept"
    continue
  }
  set root {}
  foreach iterm [[[$branch getFirstOutput] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set root [$iterm getInst]
    }
  }
  set root_pin "[$root getName]/A"
  set before [pin_arrival $root_pin]
  set names [list [$upper getName] [$branch getName]]
  remove_buffers {*}$names
  foreach name $names {
    if {[$block findInst $name] ne "NULL"} {
      error "clock buffer $name was not removed"
    }
  }
  lappend removed {*}$names
  if {[[$block findInst [$root getName]] findITerm A] eq "NULL"} {
    error "branch root [$root getName] lost its input"
  }
  set root_net [[[$block findInst [$root getName]] findITerm A] getNet]
  if {[[$root_net getFirstOutput] getInst] ne $top} {
    error "branch root [$root getName] is not driven by [$top getName] after the removal"
  }
  touch $root_net
  set line [format "clock branch %s: removed %s; %s now driven by %s, arrival at slow %.3f ns, was %.3f ns" \
    [lindex $names 1] [lindex $names 0] $root_pin [$top getName] [pin_arrival $root_pin] $before]
  utl::report $line
  lappend summary $line
}

# 2. HOLD ON ROUTED PARASITICS
set delay_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
proc pin_slack {pin corner kind} {
  set ends [sta::find_timing_paths -to $pin -path_delay $kind -scenes $corner -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    error "no $kind path to [get_full_name $pin] at $corner"
  }
  return [get_property [lindex $ends 0] slack]
}

set short_ends [sta::find_timing_paths -path_delay min -scenes fast -group_path_count 1000 -endpoint_path_count 1 \
  -slack_max $hold_margin]
set hold_cells {}
set index 0
foreach end $short_ends {
  set pin [get_property $end endpoint]
  set name [get_full_name $pin]
  set slack [get_property $end slack]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -load_pins [list $name] -buffer_cell [lindex $delay_cells 0] -location [list [microns $x] [microns $y]] \
    -buffer_name roundhold$index -net_name roundhold_net$index
  # insert_buffer appends a number to the names that it is given, so the
  # cell is found as the pin's new driver.
  set driver [[[sta::sta_to_db_pin $pin] getNet] getFirstOutput]
  set cell [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$cell eq "NULL" || ![string match roundhold$index* [$cell getName]]} {
    error "no delay cell was put in front of $name"
  }
  set chosen {}
  foreach master $delay_cells {
    if {[[$cell getMaster] getName] ne $master} {
      replace_cell [$cell getName] $master
    }
    set hold [pin_slack $pin fast min]
    set setup [pin_slack $pin slow max]
    if {$hold >= $hold_margin && $setup >= $setup_margin} {
      set chosen $master
      break
    }
    if {$setup < $setup_margin} {
      error [format "%s: %s leaves setup at %.3f ns at slow" $name $master $setup]
    }
  }
  if {$chosen eq {}} {
    error [format "%s: hold %.3f ns at fast with the largest delay cell" $name $hold]
  }
  touch [[$cell findITerm A] getNet]
  touch [[$cell findITerm X] getNet]
  lappend hold_cells [$cell getName]
  set line [format "hold at %s: %.3f ns at fast, %s in front of it reads %.3f ns (setup %.3f ns at slow)" \
    $name $slack $chosen $hold $setup]
  utl::report $line
  lappend summary $line
  incr index
}
legalize

# MACRO DIODES
# A delay cell that now drives a macro input gets the diode beside it that
# the flow gives each macro input (place_macro_diodes in flow/lib/ifu.tcl).
set macro_diodes [place_macro_diodes all]
foreach name $macro_diodes {
  foreach iterm [[$block findInst $name] getITerms] {
    touch [$iterm getNet]
  }
}
if {[llength $macro_diodes] > 0} {
  legalize
}
global_connect
lappend summary "macro diodes added: [llength $macro_diodes]"
lappend summary [report_state edited]

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $base_cells $name] && [$inst getLocation] ne [lindex [dict get $base_cells $name] 1]} {
    error "cell $name moved in the round"
  }
}

# ROUTING
# Every net that the edits changed loses its wires. The global router has
# not read the block before the edits, and its incremental mode misses nets
# made before it did (the ECO script's note), so a whole global route gives
# the changed nets guides, and every routed net gets its own guides back,
# since new guides can miss its wires. The detailed router keeps the wires
# of every other net and routes the nets that have none.
dict for {name flag} $touched_nets {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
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
set unrouted {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    if {[llength [$net getGuides]] == 0} {
      error "net [$net getName] has neither wires nor guides"
    }
    lappend unrouted [$net getName]
  }
}
utl::report "nets to route: [llength $unrouted] $unrouted"
lappend summary "nets routed again: [llength $unrouted]"

set route_start [clock seconds]
detailed_route -output_drc $::env(ECO_REPORTS)/round_route_drc.rpt -verbose 1
set diodes {}
for {set round 0} {$round < 2 && [check_antennas]} {incr round} {
  set known [dict create]
  foreach inst [$block getInsts] {
    dict set known [$inst getName] 1
  }
  repair_antennas
  foreach inst [$block getInsts] {
    if {![dict exists $known [$inst getName]]} {
      lappend diodes [$inst getName]
    }
  }
  detailed_route -output_drc $::env(ECO_REPORTS)/round_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/round_antennas.log
set route_minutes [expr {([clock seconds] - $route_start) / 60.0}]

# FILL AND SUPPLIES
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

# RESULTS
# The database is written before extraction, which puts wires in tree order.
write_db $::env(ECO_RESULTS)/6_final.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_final.sdc
write_verilog -remove_cells $::env(FILL_CELLS) $::env(ECO_RESULTS)/6_final.v
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ECO_RESULTS)/6_final.def

read_corners [extract_corners $::env(ECO_RESULTS)/6_final.spef]
lappend summary [report_state after]
lappend summary "cells: removed [llength $removed] clock buffers ($removed), added [llength $hold_cells] delay cells ($hold_cells) and [llength $diodes] diodes"
lappend summary [format "run time: %.1f min, of which routing %.1f min" \
  [expr {([clock seconds] - $start_time) / 60.0}] $route_minutes]

set file [open $::env(ECO_REPORTS)/round.rpt w]
puts $file [join $summary \n]
close $file
utl::report [join $summary \n]
