# WRITE DATA BY CHANNEL
# Sourced by clock.tcl where IFU_WRITE_DATA_SPLIT is 1 (the square
# derivative). The refill unit's write data drives the same A_DIN bit of all
# four data ways. In the square the four ways stand in one column, two facing
# each other across each capture channel, and placement repair made each bit
# one buffered net that spans both channels, about 1.4 mm (run square1). Hold
# repair after the tree then put its delay cells on the shared part, in front
# of all four ways, and the far ways' setup and A_DIN transition failed.
#
# Here each bit's buffers between its driver and the four pins are taken out,
# and the pins are split into groups by channel: pins within IFU_SPLIT_GAP_UM
# of each other in y form a group. Each group gets its own buffer at the
# centroid of its pins, so that the later slew, hold and setup repair see one
# net per channel behind the driver and can treat the channels apart.
proc split_buffer_master {name} {
  return [string match sg13g2_buf_* $name]
}

proc split_iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ifu_block]
set data_ways {}
foreach inst [all_macros] {
  if {[string match *u_data.u_macro [$inst getName]]} {
    lappend data_ways [list [way_index [$inst getName]] $inst]
  }
}
set data_ways [lmap entry [lsort -integer -index 0 $data_ways] {lindex $entry 1}]
if {[llength $data_ways] != 4} {
  error "write data split: [llength $data_ways] data ways found, 4 expected"
}
set gap [dbu $::env(IFU_SPLIT_GAP_UM)]
set split_bits 0
set channel_groups {}
set chain_buffers [dict create]
set bit_pins {}
set removed_buffers 0
set new_buffers 0
for {set bit 0} {$bit < 64} {incr bit} {
  set pins {}
  foreach inst $data_ways {
    set iterm [$inst findITerm "A_DIN\[$bit\]"]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      error "write data split: [$inst getName]/A_DIN\[$bit\] has no net"
    }
    lappend pins $iterm
  }

  # The root is the first driver, back from the pins, that is not a buffer.
  set roots {}
  set chain {}
  foreach iterm $pins {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 32} {incr depth} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        error "write data split: net [$net getName] has no driver"
      }
      set inst [$driver getInst]
      if {![split_buffer_master [[$inst getMaster] getName]]} {
        break
      }
      dict set chain [$inst getName] $inst
      set net [[$inst findITerm A] getNet]
    }
    lappend roots [$net getName]
  }
  if {[llength [lsort -unique $roots]] != 1} {
    utl::warn FLW 3 "write data split: A_DIN\[$bit\] of the four ways has drivers [lsort -unique $roots], left as it is"
    continue
  }
  dict for {name inst} $chain {
    dict set chain_buffers $name 1
  }
  lappend bit_pins [list $bit $pins]
}

# Buffers go through the resizer, which keeps the timer's view of the block;
# destroyed in the database alone they crashed the next repair. An empty list
# would make remove_buffers take out every buffer, the clock tree too.
set names [dict keys $chain_buffers]
foreach name $names {
  if {[$block findInst $name] eq "NULL"} {
    error "write data split: buffer $name not found"
  }
}
if {![llength $names]} {
  error "write data split: no write data buffer found"
}
remove_buffers {*}$names
set removed_buffers [llength $names]

foreach entry $bit_pins {
  lassign $entry bit pins
  set nets [lsort -unique [lmap iterm $pins {[$iterm getNet] getName}]]
  if {[llength $nets] != 1} {
    utl::warn FLW 4 "write data split: A_DIN\[$bit\] of the four ways is on nets $nets after buffer removal, left as it is"
    continue
  }

  # Pins by channel
  set located {}
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    lappend located [list $y $x $iterm]
  }
  set located [lsort -integer -index 0 $located]
  set groups {}
  set group {}
  set last_y {}
  foreach item $located {
    lassign $item y x iterm
    if {$last_y ne {} && $y - $last_y > $gap} {
      lappend groups $group
      set group {}
    }
    lappend group $item
    set last_y $y
  }
  lappend groups $group
  if {[llength $groups] < 2} {
    continue
  }
  lappend channel_groups [list $bit $groups]
  incr split_bits
}

# Pins are found by name without patterns, since A_DIN[0] as a pattern
# matches no pin.
estimate_parasitics -placement
foreach entry $channel_groups {
  lassign $entry bit groups
  set index 0
  foreach group $groups {
    set sum_x 0
    set sum_y 0
    set load_pins {}
    foreach member $group {
      lassign $member y x iterm
      incr sum_x $x
      incr sum_y $y
      lappend load_pins [sta::find_pin [split_iterm_name $iterm]]
    }
    set count [llength $group]
    set location [list [microns [expr {$sum_x / $count}]] [microns [expr {$sum_y / $count}]]]
    insert_buffer -buffer_cell $::env(IFU_SPLIT_BUFFER) -load_pins $load_pins -location $location \
      -buffer_name write_data_split -net_name write_data_${bit}_channel_$index
    incr new_buffers
    incr index
  }
}
utl::report "Write data split: $split_bits bits by channel, $removed_buffers buffers removed, $new_buffers channel buffers"
if {$split_bits == 0} {
  error "write data split: no bit was split"
}
estimate_parasitics -placement
