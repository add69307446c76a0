read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set width 640
set scale [expr {double([$die dx]) / $width}]
set height [expr {int(ceil([$die dy] / $scale))}]

# DENSITY OF STANDARD CELLS
# Each pixel gets the share of its area that cells cover.
set cover [lrepeat [expr {$width * $height}] 0.0]
set macros {}
set diodes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macros $box
    continue
  }
  if {[[$inst getMaster] isFiller]} {
    continue
  }
  if {[[$inst getMaster] getType] eq "CORE_ANTENNACELL"} {
    lappend diodes [list [expr {int(([$box xMin] - [$die xMin]) / $scale)}] [expr {int(([$die yMax] - [$box yMax]) / $scale)}]]
  }
  set column [expr {int(([$box xMin] - [$die xMin]) / $scale)}]
  set row [expr {int(([$die yMax] - [$box yMax]) / $scale)}]
  set index [expr {min($row, $height - 1) * $width + min($column, $width - 1)}]
  lset cover $index [expr {[lindex $cover $index] + double([$box getDX]) * [$box getDY] / ($scale * $scale)}]
}

proc inside {box column row scale die} {
  set x [expr {[$die xMin] + ($column + 0.5) * $scale}]
  set y [expr {[$die yMax] - ($row + 0.5) * $scale}]
  return [expr {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]}]
}

# PIXELS
# Macros grey, cells green by density, antenna diodes yellow, pins red,
# empty core black.
set pins {}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    set box [$pin getBBox]
    lappend pins [list [expr {int(([$box xMin] - [$die xMin]) / $scale)}] [expr {int(([$die yMax] - [$box yMax]) / $scale)}]]
  }
}
set image ""
for {set row 0} {$row < $height} {incr row} {
  set line [binary format c 0]
  for {set column 0} {$column < $width} {incr column} {
    set color {0 0 0}
    foreach box $macros {
      if {[inside $box $column $row $scale $die]} {
        set color {150 150 160}
        break
      }
    }
    set density [lindex $cover [expr {$row * $width + $column}]]
    if {$density > 0} {
      set level [expr {min(255, int(60 + 195 * $density))}]
      set color [list 20 $level 40]
    }
    append line [binary format ccc {*}$color]
  }
  append image $line
}
proc mark {image width height column row color} {
  set column [expr {max(0, min($column, $width - 1))}]
  set row [expr {max(0, min($row, $height - 1))}]
  set offset [expr {$row * (3 * $width + 1) + 1 + 3 * $column}]
  return [string replace $image $offset [expr {$offset + 2}] [binary format ccc {*}$color]]
}
foreach diode $diodes {
  lassign $diode column row
  set image [mark $image $width $height $column $row {255 210 0}]
}
foreach pin $pins {
  lassign $pin column row
  set column [expr {max(0, min($column, $width - 1))}]
  set row [expr {max(0, min($row, $height - 1))}]
  set offset [expr {$row * (3 * $width + 1) + 1 + 3 * $column}]
  set image [string replace $image $offset [expr {$offset + 2}] [binary format ccc 255 40 40]]
}

# PNG
proc chunk {type data} {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}
set file [open $::env(PICTURE_PNG) wb]
puts -nonewline $file [binary format c8 {137 80 78 71 13 10 26 10}]
puts -nonewline $file [chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
puts -nonewline $file [chunk IDAT [zlib compress $image 9]]
puts -nonewline $file [chunk IEND ""]
close $file
