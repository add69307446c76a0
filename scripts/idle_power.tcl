package require json

# POWER OF THE TWO WINDOWS AT ONE CORNER
# One session for each corner, so that no corner's delays or slews reach
# another's figures. idle_ratio.sh runs it at slow, typical and fast and
# judges the slow corner's ratio.
set corner $::env(POWER_CORNER)
set odb $::env(POWER_ODB)
set spef $::env(POWER_SPEF)

proc stop {message} {
  puts "FAIL: $message"
  puts "CORNER FAIL $::corner"
  exit 1
}

foreach file [list $odb $::env(POWER_SEQ_VCD) $::env(POWER_WFI_VCD)] {
  if {![file exists $file]} {
    stop "$file is missing"
  }
}
if {[llength $::env(POWER_LIB_FILES)] == 0} {
  stop "no Liberty file is named for $corner"
}
foreach lib $::env(POWER_LIB_FILES) {
  if {![file exists $lib]} {
    stop "Liberty file $lib is missing"
  }
}
# A final database comes with the flow's SPEF for this corner, which must be
# there. "none" names a working database, whose parasitics come from its own
# wires at nominal RC or, before routing, from placement (an estimate).
if {$spef ne "none" && ![file exists $spef]} {
  stop "parasitics file $spef is missing"
}

# DESIGN AT THIS CORNER
read_db $odb
foreach lib $::env(POWER_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
cd $::env(IFU_ROOT)
set ifu_mode func
source flow/constraints/igloo_ifu.sdc

# Every instance with a signal pin needs a cell from this corner's Liberty.
set unmapped {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[get_lib_cells -quiet */[$master getName]] ne ""} {
    continue
  }
  foreach term [$master getMTerms] {
    if {[$term getSigType] ni {POWER GROUND}} {
      dict incr unmapped [$master getName]
      break
    }
  }
}
if {[dict size $unmapped] > 0} {
  stop "instances without a cell in the Liberty files of $corner: $unmapped"
}

# PARASITICS
source $::env(IFU_ROOT)/scripts/parasitics.tcl
set source [load_parasitics $spef]
puts "$corner: [file tail $odb], $source"
if {$spef eq "none"} {
  puts "note: a working database, with nominal RC at $corner"
}

# POWER OF ONE WINDOW
# Standard-cell power is the design's total less the macro group, split into
# leakage and the rest (internal and switching). Every pin must take its
# activity from the dump, so that no default rate enters.
proc window_power {name vcd} {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  if {![regexp -nocase -line {^\s*unannotated\s+([0-9]+)} $annotation -> unannotated]} {
    stop "the activity annotation report of the $name window could not be read"
  }
  if {$unannotated > 0} {
    stop "$unannotated pins of the $name window have no activity from the dump"
  }

  sta::redirect_string_begin
  report_power -format json -digits 9
  set text [sta::redirect_string_end]
  if {[catch {json::json2dict $text} report]} {
    stop "the power report of the $name window could not be read"
  }
  set figures {}
  foreach group {Total Macro} {
    foreach key {internal switching leakage total} {
      if {![dict exists $report $group $key]} {
        stop "the power report of the $name window lacks $group $key"
      }
      dict set figures $group $key [dict get $report $group $key]
    }
  }
  set cells [expr {[dict get $figures Total total] - [dict get $figures Macro total]}]
  set cells_leakage [expr {[dict get $figures Total leakage] - [dict get $figures Macro leakage]}]
  set result [dict create cells $cells cells_leakage $cells_leakage cells_dynamic [expr {$cells - $cells_leakage}] \
    macros [dict get $figures Macro total] macros_leakage [dict get $figures Macro leakage]]
  puts [format "%s: %s window: standard cells %.2f uW (leakage %.2f, internal and switching %.2f); macros %.2f uW (leakage %.2f)" \
    $::corner $name [expr {$cells * 1e6}] [expr {$cells_leakage * 1e6}] [expr {($cells - $cells_leakage) * 1e6}] \
    [expr {[dict get $result macros] * 1e6}] [expr {[dict get $result macros_leakage] * 1e6}]]
  return $result
}

set busy [window_power sequential $::env(POWER_SEQ_VCD)]
set idle [window_power wfi $::env(POWER_WFI_VCD)]
if {[dict get $busy cells] <= 0} {
  stop "the sequential window draws no power"
}

# FIGURES
set ratio [expr {100.0 * [dict get $idle cells] / [dict get $busy cells]}]
foreach {window values} [list wfi $idle sequential $busy] {
  foreach key {cells cells_leakage cells_dynamic macros macros_leakage} {
    puts [format "FIGURE %s %s_%s_uw %.2f" $corner $window $key [expr {[dict get $values $key] * 1e6}]]
  }
}
puts [format "FIGURE %s idle_ratio_pct %.2f" $corner $ratio]
if {[string match ESTIMATE* $source]} {
  puts "note: the figures are estimates, from placement without routed parasitics"
}
puts "CORNER DONE $corner"
