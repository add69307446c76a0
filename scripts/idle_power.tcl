package require json

set limit_pct $::env(IDLE_RATIO_MAX_PCT)
set odb $::env(POWER_ODB)

foreach file [list $odb $::env(POWER_SEQ_VCD) $::env(POWER_WFI_VCD)] {
  if {![file exists $file]} {
    puts "FAIL: $file is missing"
    puts "IDLE RATIO FAIL"
    exit 1
  }
}

# DESIGN AT THE TYPICAL CORNER
read_db $odb
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
set ::clock_tree_built [expr {[llength [get_cells -quiet -hierarchical clkbuf*]] > 0}]
cd $::env(IFU_ROOT)
set ifu_mode func
source flow/constraints/igloo_ifu.sdc

# PARASITICS
source $::env(IFU_ROOT)/scripts/parasitics.tcl
set source [load_parasitics $::env(POWER_SPEF)]
puts "[file tail $odb], $source"

# POWER OF ONE WINDOW
# Standard-cell power is the design's total less the macro group. Every pin
# must take its activity from the dump, so that no default rate enters.
proc window_power {name vcd} {
  read_vcd -scope $::env(POWER_SCOPE) $vcd
  sta::redirect_string_begin
  report_activity_annotation
  set annotation [sta::redirect_string_end]
  set unannotated 0
  if {[regexp -nocase -line {^\s*unannotated\s+([0-9]+)} $annotation -> count]} {
    set unannotated $count
  }
  puts [string trim $annotation]

  sta::redirect_string_begin
  report_power -format json -digits 6
  set report [json::json2dict [sta::redirect_string_end]]
  set total [dict get $report Total total]
  set macro [dict get $report Macro total]
  set cells [expr {$total - $macro}]
  puts [format "%s window: total %.3f mW, macros %.3f mW, standard cells %.3f mW" $name [expr {$total * 1e3}] [expr {$macro * 1e3}] [expr {$cells * 1e3}]]
  return [list $cells $unannotated]
}

set failures 0
lassign [window_power sequential $::env(POWER_SEQ_VCD)] busy busy_missing
lassign [window_power wfi $::env(POWER_WFI_VCD)] idle idle_missing
foreach {name missing} [list sequential $busy_missing wfi $idle_missing] {
  if {$missing > 0} {
    puts "FAIL: $missing pins of the $name window have no activity from the dump"
    incr failures
  }
}
if {$busy <= 0} {
  puts "FAIL: the sequential window draws no power"
  puts "IDLE RATIO FAIL"
  exit 1
}

# RATIO
set ratio [expr {100.0 * $idle / $busy}]
puts [format "FIGURE idle_ratio_pct %.2f" $ratio]
puts [format "FIGURE idle_cell_power_uw %.2f" [expr {$idle * 1e6}]]
puts [format "FIGURE sequential_cell_power_uw %.2f" [expr {$busy * 1e6}]]
if {[string match ESTIMATE* $source]} {
  puts "note: the figure is an estimate, from placement without routed parasitics"
}
if {$ratio > $limit_pct} {
  puts [format "FAIL: idle power is %.2f%% of the sequential window, limit %.1f%%" $ratio $limit_pct]
  incr failures
} else {
  puts [format "pass: idle power is %.2f%% of the sequential window, limit %.1f%%" $ratio $limit_pct]
}
puts [expr {$failures ? "IDLE RATIO FAIL" : "IDLE RATIO PASS"}]
exit [expr {$failures ? 1 : 0}]
