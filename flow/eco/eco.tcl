cd $::env(IFU_ROOT)
source flow/lib/ifu.tcl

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
source $::env(PLATFORM_DIR)/setRC.tcl
define_process_corner -ext_model_index 0 X

# Sign-off extracts with the kit's nominal rules and scales every capacitance
# by 1.12 at the slow corner and 0.88 at the fast one. The ECO does the same,
# so that its slacks and slews are the ones sign-off will see.
proc extract_corners {nominal} {
  extract_parasitics -ext_model_file $::env(ECO_RCX_RULES)
  write_spef $nominal
  set file [open $nominal]
  set text [read $file]
  close $file
  if {[string first "*C_UNIT 1 PF" $text] < 0} {
    error "$nominal has no capacitance unit of 1 pF to scale"
  }
  set spefs {}
  foreach {corner scale} {slow 1.12 fast 0.88} {
    set scaled $::env(ECO_REPORTS)/[file rootname [file tail $nominal]]_$corner.spef
    set file [open $scaled w]
    puts -nonewline $file [string map [list "*C_UNIT 1 PF" "*C_UNIT $scale PF"] $text]
    close $file
    dict set spefs $corner $scaled
  }
  return $spefs
}

proc read_corners {spefs} {
  dict for {corner spef} $spefs {
    read_spef -corner $corner $spef
  }
}

# Worst and total slack by corner, and the pins over the transition limit
proc report_state {label} {
  set lines {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set report $::env(ECO_REPORTS)/slew_${label}_$corner.rpt
    report_check_types -scenes $corner -max_slew -violators > $report
    set file [open $report]
    set violators [regexp -all {VIOLATED} [read $file]]
    close $file
    lappend lines [format "%-6s %-5s setup %7.3f ns (TNS %8.3f)  hold %7.3f ns (TNS %8.3f)  slew violations %d" \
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
# The SDC places the port budgets at the registers' mean clock arrival, which
# needs the parasitics, and the timer keeps what it reduced for that request,
# so the parasitics are read again after the SDC, as sign-off does.
set base_spefs [extract_corners $::env(ECO_REPORTS)/base.spef]
read_corners $base_spefs
set ::clock_tree_built 1
source flow/constraints/eco/igloo_ifu.sdc
set_propagated_clock [all_clocks]
read_corners $base_spefs

set summary [report_state before]

# BASE STATE
set block [ifu_block]
set base_cells {}
foreach inst [$block getInsts] {
  dict set base_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
remove_fillers
source flow/scripts/routing.tcl
global_route -start_incremental

# Slews first, because the hold buffers are sized against the repaired nets.
# Both margins cover the difference between the estimate of a repaired net
# and its extraction after routing.
repair_design -slew_margin 10
repair_timing -hold -hold_margin 0.03 -skip_buffer_removal

# PLACEMENT
# Only added and resized cells may move, so every other cell is locked while
# the new ones are legalized, and gets its own status back afterwards. A
# resized cell moves only where its larger size no longer fits in place.
set changed_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $base_cells $name]
      || [[$inst getMaster] getName] ne [lindex [dict get $base_cells $name] 0]} {
    lappend changed_cells $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus [lindex [dict get $base_cells [$inst getName]] 2]
  }
}
check_placement -verbose

foreach inst [all_macros] {
  if {[$inst getLocation] ne [lindex [dict get $base_cells [$inst getName]] 1]} {
    error "macro [$inst getName] moved in the ECO"
  }
}

# ROUTING
# Every net on a new or resized cell loses its wires, so that the router
# connects it again to the new pins.
set touched_nets {}
foreach inst $changed_cells {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched_nets [$net getName] $net
    }
  }
}

# The router reads a stored path that ends in a wire extension (at the
# macros' off-grid pins and at the ports) as a diagonal step and stops with
# DRT-1010, so every such net is routed again as well.
set point_with_extension 5
set end_of_wire 12
set decoder [odb::dbWireDecoder]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $end_of_wire} {
    if {$opcode == $point_with_extension} {
      dict set touched_nets [$net getName] $net
      break
    }
  }
}

dict for {name net} $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1

# Rerouted long nets can break the antenna rules again.
for {set round 0} {$round < 3 && [check_antennas]} {incr round} {
  repair_antennas
  detailed_route -output_drc $::env(ECO_REPORTS)/eco_route_drc.rpt -verbose 1
}
check_antennas -report_file $::env(ECO_REPORTS)/eco_antennas.log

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
read_corners [extract_corners $::env(ECO_RESULTS)/6_final.spef]
set summary [concat $summary [report_state after]]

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

set base_count 0
dict for {name entry} $base_cells {
  if {[is_standard_cell [[ord::get_db] findMaster [lindex $entry 0]]]} {
    incr base_count
  }
}
set added 0
set resized 0
set moved 0
foreach inst [$block getInsts] {
  if {![is_standard_cell [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  if {![dict exists $base_cells $name]} {
    incr added
    continue
  }
  lassign [dict get $base_cells $name] master location
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[$inst getLocation] ne $location} {
    incr moved
  }
}
set touched_pct [expr {100.0 * ($added + $resized + $moved) / $base_count}]
lappend summary \
  "cells: $base_count in the base, $added added, $resized resized, $moved moved, [format %.2f $touched_pct]% touched" \
  "nets rerouted: [dict size $touched_nets]"

set file [open $::env(ECO_REPORTS)/eco.rpt w]
puts $file [join $summary \n]
close $file
utl::report [join $summary \n]
