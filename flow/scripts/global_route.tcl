source $::env(IFU_ROOT)/flow/lib/ifu.tcl
source $::env(IFU_ROOT)/flow/scripts/parasitics.tcl

# HOLD MARGIN
# The tree step repairs hold to 0.15 ns. Here the margin is 0.10 ns: in run
# full2 repair with global-route parasitics took 0.03 ns of misses to 0.142 ns
# in ten minutes and then spent an hour on the last 8 ps.
set ::env(HOLD_SLACK_MARGIN) 0.10

# CLOCK FANOUT
# The tree builder can drive sixteen branches from one root buffer, and the
# kit allows eight. Such a net is split into groups of eight by location,
# each behind a buffer of the root's own size.
set block [ifu_block]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list $x $y "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $loads] <= 8} {
    continue
  }
  set driver [[$net getFirstOutput] getInst]
  set cell [[$driver getMaster] getName]
  set loads [lsort -integer -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set group [lrange $loads $first [expr {$first + 7}]]
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach load $group {
      lassign $load x y pin
      lappend pins [get_pins $pin]
      incr sum_x $x
      incr sum_y $y
    }
    set location [list [microns [expr {$sum_x / [llength $group]}]] [microns [expr {$sum_y / [llength $group]}]]]
    set name [$net getName]_split_[expr {$first / 8}]
    insert_buffer -buffer_cell $cell -load_pins $pins -location $location -buffer_name ${name}_buffer -net_name $name
  }
  incr split
}
utl::report "Routing: $split clock nets split to a fanout of 8"

# CLOCK BUFFERS ACROSS MACROS
# The tree builder can leave a buffer on one side of a macro and its
# registers on the other. Macros block Metal2 to Metal4 and Metal5 runs
# across, so such a net has no vertical path over the macro, and the maze
# router stopped on it with a heap underflow (GRT-0183). Each such buffer is
# moved to its registers' side.
set macro_boxes {}
foreach inst [all_macros] {
  lappend macro_boxes [$inst getBBox]
}

set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set buffer [$driver getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    continue
  }

  # A clock gate's own buffer stays beside it. The gate is a size-1 cell and
  # cannot drive the wire across the macro itself.
  set input [[$buffer findITerm A] getNet]
  if {$input ne "NULL" && [$input getFirstOutput] ne "NULL"
      && [[[[$input getFirstOutput] getInst] getMaster] getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
      if {[$iterm getInst] eq $buffer} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      incr count
      incr sum_x $x
      incr sum_y $y
    }
  }
  if {$count == 0} {
    continue
  }
  set load_x [expr {$sum_x / $count}]
  set load_y [expr {$sum_y / $count}]
  lassign [$buffer getLocation] buffer_x buffer_y
  foreach box $macro_boxes {
    if {$buffer_x >= [$box xMin] && $buffer_x <= [$box xMax]
        && min($buffer_y, $load_y) < [$box yMin] && max($buffer_y, $load_y) > [$box yMax]} {
      $buffer setLocation $load_x $load_y
      $buffer setPlacementStatus PLACED
      incr moved
      break
    }
  }
}
utl::report "Routing: $moved clock buffers moved across a macro to their loads"

# MACRO DIODES
# A diode beside each macro input and beside each gate that a macro drives
# (place_macro_diodes in flow/lib/ifu.tcl), before the first global route so
# that routing and repair see them. The hook after global routing adds those
# that repair has made necessary.
set diodes [place_macro_diodes]
if {$moved + $split + [llength $diodes] > 0} {
  detailed_placement
}
global_connect
