set target_pct $::env(UTILIZATION_TARGET_PCT)
set aspect $::env(UTILIZATION_ASPECT)
set hold_max_pct $::env(HOLD_BUFFER_MAX_PCT)

set failures 0
proc result {ok text} {
  global failures
  if {$ok} {
    puts "pass: $text"
  } else {
    puts "FAIL: $text"
    incr failures
  }
}

# The hold repair of repair_timing names every buffer it inserts holdN.
proc is_hold_buffer {inst} {
  return [regexp {^hold[0-9]+$} [$inst getName]]
}

proc areas {block} {
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set cells 0.0
  set macros 0.0
  set hold 0.0
  set hold_count 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
      continue
    }
    set area [expr {[$master getWidth] / $scale * [$master getHeight] / $scale}]
    if {[$master isBlock]} {
      set macros [expr {$macros + $area}]
      continue
    }
    set cells [expr {$cells + $area}]
    if {[is_hold_buffer $inst]} {
      set hold [expr {$hold + $area}]
      incr hold_count
    }
  }
  return [list $cells $macros $hold $hold_count]
}

# OUTLINE
# The floorplan log states the outline and the area estimate it was derived
# from. The core in every database must be that outline, and the outline
# must hold the estimate at the target utilization.
set log [open $::env(FLOORPLAN_LOG)]
set text [read $log]
close $log
if {![regexp {Outline: cells [0-9.]+ um2 \(([0-9.]+) after scan and repair\), macros ([0-9.]+) um2, core ([0-9.]+) x ([0-9.]+) um} \
        $text -> estimate macro_estimate outline_width outline_height]} {
  puts "FAIL: no outline line in $::env(FLOORPLAN_LOG)"
  puts "UTILIZATION FAIL"
  exit 1
}
set derived_pct [expr {100.0 * ($estimate + $macro_estimate) / ($outline_width * $outline_height)}]
puts [format "floorplan outline %.1f x %.1f um, derived for %.0f um2 of cells and %.0f um2 of macros" \
  $outline_width $outline_height $estimate $macro_estimate]
result [expr {abs($derived_pct - $target_pct) <= 0.5}] \
  [format "outline holds the floorplan estimate at %.2f%%, target %.1f%%" $derived_pct $target_pct]
result [expr {abs($outline_width / $outline_height - $aspect) <= 0.01 * $aspect}] \
  [format "outline aspect %.3f:1, target %.2f:1" [expr {$outline_width / $outline_height}] $aspect]

# DATABASES
set base_hold ""
foreach {label path} $::env(UTILIZATION_ODBS) {
  if {![file exists $path]} {
    result 0 "$label database $path is missing"
    continue
  }
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set block [[$db getChip] getBlock]
  set scale [expr {double([$block getDbUnitsPerMicron])}]
  set core [$block getCoreArea]
  set width [expr {[$core dx] / $scale}]
  set height [expr {[$core dy] / $scale}]
  lassign [areas $block] cells macros hold hold_count
  set used_pct [expr {100.0 * ($cells + $macros) / ($width * $height)}]
  set hold_pct [expr {$cells > 0 ? 100.0 * $hold / $cells : 0.0}]

  puts [format "%s: core %.1f x %.1f um, cells %.0f um2, macros %.0f um2" $label $width $height $cells $macros]
  puts [format "FIGURE %s_utilization_pct %.2f" $label $used_pct]
  puts [format "FIGURE %s_hold_buffers %d" $label $hold_count]
  puts [format "FIGURE %s_hold_buffer_pct %.2f" $label $hold_pct]
  puts [format "%s: utilization %.2f%%, %+.2f points from the %.1f%% target" $label $used_pct [expr {$used_pct - $target_pct}] $target_pct]
  result [expr {abs($width - $outline_width) < 0.05 && abs($height - $outline_height) < 0.05}] \
    [format "%s core is the floorplan outline" $label]
  if {$hold_count == 0} {
    puts "$label: no hold buffers, the database precedes hold repair"
  } else {
    result [expr {$hold_pct < $hold_max_pct}] \
      [format "%s hold buffers %d, %.2f%% of cell area, limit %.1f%%" $label $hold_count $hold_pct $hold_max_pct]
  }
  odb::dbDatabase_destroy $db
}

puts [expr {$failures ? "UTILIZATION FAIL ($failures)" : "UTILIZATION PASS"}]
exit [expr {$failures ? 1 : 0}]
