set block [ifu_block]
set data_master RM_IHPSG13_1P_512x64_c2_bm_bist
set tag_master RM_IHPSG13_1P_256x32_c2_bm_bist
set btb_master RM_IHPSG13_1P_256x48_c2_bm_bist
set site_width 0.48
set row_height 3.78
set halo 40.0
set gap [expr {2 * $halo}]

# A 120 um capture channel leaves 40 um of rows between the two halos.
set channel 120.0

proc snap {value step} {
  return [expr {floor($value / $step + 1e-6) * $step}]
}

proc master_size {name} {
  set master [[ord::get_db] findMaster $name]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

# OUTLINE
# The core holds the cells at their size after scan, clock tree and repair,
# and the macros, at the specification's utilization. Synthesis buffers are
# removed before placement and left out here.
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_buf_* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $::scan_twin [$master getName]]} {
      lassign [master_size [dict get $::scan_twin [$master getName]]] width height
      set scan_growth [expr {$scan_growth + $width * $height - $area}]
    }
  }
}
set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set aspect $::env(CORE_ASPECT_RATIO)
set final_cell_area [expr {($cell_area + $scan_growth) * (1.0 + $::env(IFU_REPAIR_GROWTH))}]
set core_area [expr {($final_cell_area + $macro_area) / $utilization}]
set core_width [snap [expr {sqrt($core_area / $aspect)}] $site_width]
set core_height [snap [expr {$core_width * $aspect}] $row_height]

# The outline was fixed at RTL freeze from the derivation above. The derived
# figure is still reported, so a drift of the design against it shows.
if {[info exists ::env(IFU_CORE_WIDTH)]} {
  utl::report [format "Derived outline: core %.1f x %.1f um" $core_width $core_height]
  set core_width $::env(IFU_CORE_WIDTH)
  set core_height $::env(IFU_CORE_HEIGHT)
}
# The block outline that chip integration places is the die, so the east and
# west margins widen to make the die 1.6:1 to within a site.
set margin_y [snap $::env(CORE_MARGIN) $row_height]
set die_height [expr {$core_height + 2 * $margin_y}]
set margin_x [format %.2f [expr {round(($::env(DIE_ASPECT) * $die_height - $core_width) / 2 / $site_width) * $site_width}]]
if {$margin_x < $::env(CORE_MARGIN)} {
  set margin_x [snap $::env(CORE_MARGIN) $site_width]
}
set core_x $margin_x
set core_y $margin_y
set die_width [expr {$core_width + 2 * $margin_x}]
utl::report [format "Outline: cells %.0f um2 (%.0f after scan and repair), macros %.0f um2, core %.1f x %.1f um, die %.2f x %.2f um" \
  $cell_area $final_cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]] \
  -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)

# SQUARE DERIVATIVE
# The macros stand in a field one data way and one tag way wide against the
# east edge. Each outer row pairs a data way with its tag way, the northern
# and southern pairs of rows face each other across a capture channel, and
# the BTB sits at the foot of the central band. The strip west of the field
# holds the way mux, the packet queue and the port registers.
if {[info exists ::env(IFU_FLOORPLAN)] && $::env(IFU_FLOORPLAN) eq "square"} {
  set block [ifu_block]
  set data [macros_of $data_master]
  set tags [macros_of $tag_master]
  set btb [macros_of $btb_master]
  if {[llength $data] != 4 || [llength $tags] != 4 || [llength $btb] != 1} {
    error "expected 4 data ways, 4 tag ways and one BTB, found [llength $data], [llength $tags] and [llength $btb]"
  }
  lassign [master_size $data_master] data_width data_height
  lassign [master_size $tag_master] tag_width tag_height
  lassign [master_size $btb_master] btb_width btb_height

  # Columns: each data way at the field's west edge, its tag way at the
  # core's east edge, one gap between them. place_macro moves a macro up to
  # a site east to put its pins on the tracks, so the field ends a site short.
  set field_width [expr {$data_width + $gap + $tag_width}]
  set data_x [snap [expr {$core_x + $core_width - $field_width - $site_width + 1e-3}] $site_width]
  set tag_x [snap [expr {$data_x + $data_width + $gap + 1e-3}] $site_width]
  if {$tag_x + $tag_width > $core_x + $core_width + 1e-3} {
    error "the tag column does not fit: [format %.2f [expr {$tag_x + $tag_width}]] um"
  }
  # Rows, from the north edge down. Each tag way's pin edge is level with its
  # data way's, within a row's height.
  set top [expr {$core_y + $core_height}]
  set n1_y [snap [expr {$top - $data_height}] $row_height]
  set n2_top [expr {$n1_y - $channel}]
  set n2_y [snap [expr {$n2_top - $data_height}] $row_height]
  set n2_tag_y [snap [expr {$n2_y + $data_height - $tag_height}] $row_height]
  set s1_y $core_y
  set s1_tag_y [expr {$core_y + [snap [expr {$data_height - $tag_height}] $row_height]}]
  set s2_y [expr {$core_y + ceil(($data_height + $channel) / $row_height) * $row_height}]
  set band_low [expr {$s2_y + $data_height}]
  set band_high $n2_y
  # The BTB stands at the foot of the central band, facing north, so that the
  # centroid of the nine address pins, where the F0 mux belongs, lies in open
  # rows above it. Centred in the band, it covered that centroid.
  set btb_x [snap [expr {$data_x + ($field_width - $btb_width) / 2}] $site_width]
  set btb_y [expr {$core_y + ceil(($band_low + $gap - $core_y) / $row_height - 1e-6) * $row_height}]

  set places [list \
    [lindex $data 0] $data_x $n1_y R0 \
    [lindex $tags 0] $tag_x $n1_y R0 \
    [lindex $data 1] $data_x $n2_y MX \
    [lindex $tags 1] $tag_x $n2_tag_y MX \
    $btb $btb_x $btb_y MX \
    [lindex $data 2] $data_x $s2_y R0 \
    [lindex $tags 2] $tag_x $s2_y R0 \
    [lindex $data 3] $data_x $s1_y MX \
    [lindex $tags 3] $tag_x $s1_tag_y MX]
  if {$band_high - $band_low < $btb_height + 4 * $halo + 100} {
    error "the core is too short for the macro rows: [format %.0f $core_height] um"
  }
  foreach {inst x y orientation} $places {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }
  foreach inst [all_macros] {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  }

  # The tag ways on the core's edges are shorter than the data ways beside
  # them, which leaves strips of rows under 40 um between their halos and the
  # core's edge, closed by the data way's halo. Cells there would be cut off
  # from the rest, so they are blocked.
  set north_tag_top [expr {$n1_y + $tag_height + $halo}]
  set pocket_west [expr {$data_x + $data_width + $halo}]
  odb::dbBlockage_create $block [dbu $pocket_west] [dbu $north_tag_top] [dbu [expr {$core_x + $core_width}]] [dbu $top]
  set south_tag_bottom [expr {$s1_tag_y - $halo}]
  if {$south_tag_bottom > $core_y} {
    odb::dbBlockage_create $block [dbu $pocket_west] [dbu $core_y] [dbu [expr {$core_x + $core_width}]] [dbu $south_tag_bottom]
  }

  # PINS
  # AXI leaves north above the west strip and test south below it. Decode and
  # execute leave west, with the clock and reset between them. The ring enters
  # east into the central band.
  set strip_east [expr {$data_x - $halo}]
  set middle [expr {$die_height / 2}]
  set ring_low [expr {$band_low + $halo}]
  set ring_high [expr {$band_high - $halo}]
  set_io_pin_constraint -region [format "top:%.2f-%.2f" 0 $strip_east] -pin_names [get_ports axi_*]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle + 30}] $die_height] -pin_names [get_ports dec_*]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" [expr {$middle - 30}] [expr {$middle + 30}]] -pin_names [get_ports {clk rst_n}]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" 0 [expr {$middle - 30}]] -pin_names [get_ports ex_*]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" $ring_low $ring_high] -pin_names [get_ports ring_*]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" 0 $strip_east] -pin_names [get_ports {scan_* test_mode}]
  utl::report [format "Square field: data x %.2f, tag x %.2f, rows at y %.2f %.2f %.2f (BTB) %.2f %.2f, band %.2f to %.2f" \
    $data_x $tag_x $n1_y $n2_y $btb_y $s2_y $s1_y $band_low $band_high]
} else {
  # MACROS
  # Data ways sit on the north and south edges with their pins facing the
  # channel that holds their capture flops. The tag rows face the central band.
  # The BTB sits between T0 and T1 so that a gap in the north tag row lies just
  # west of each data way's address pins, where those nets pass the row.
  set data [macros_of $data_master]
  set tags [macros_of $tag_master]
  set btb [macros_of $btb_master]
  if {[llength $data] != 4 || [llength $tags] != 4 || [llength $btb] != 1} {
    error "expected 4 data ways, 4 tag ways and one BTB, found [llength $data], [llength $tags] and [llength $btb]"
  }
  lassign [master_size $data_master] data_width data_height
  lassign [master_size $tag_master] tag_width tag_height
  lassign [master_size $btb_master] btb_width btb_height

  set north_data_y [snap [expr {$core_y + $core_height - $data_height}] $row_height]
  set north_tag_y [snap [expr {$north_data_y - $channel - $tag_height}] $row_height]
  set south_data_y $core_y
  set south_tag_y [expr {$core_y + ceil(($data_height + $channel) / $row_height) * $row_height}]
  set second_x [snap [expr {$core_x + $data_width + $gap + $site_width - 1e-3}] $site_width]

  set places [list \
    [lindex $data 0] $core_x $north_data_y R0 \
    [lindex $data 1] $second_x $north_data_y R0 \
    [lindex $data 2] $core_x $south_data_y MX \
    [lindex $data 3] $second_x $south_data_y MX \
    [lindex $tags 0] $core_x $north_tag_y R0 \
    $btb [expr {$core_x + $tag_width + $gap}] $north_tag_y R0 \
    [lindex $tags 1] [expr {$core_x + $tag_width + $btb_width + 2 * $gap}] $north_tag_y R0 \
    [lindex $tags 2] $core_x $south_tag_y MX \
    [lindex $tags 3] [expr {$core_x + $tag_width + $gap}] $south_tag_y MX]

  if {$north_tag_y - $south_tag_y - $tag_height < 2 * $halo + 100} {
    error "the core is too short for the macro rows: [format %.0f $core_height] um"
  }
  foreach {inst x y orientation} $places {
    set x [snap $x $site_width]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
  }

  # HALOS
  # Every macro keeps 40 um free of standard cells on each side. The halo cuts
  # the rows at the tapcell step, which also closes the 80 um passages between
  # neighbouring macros to cells. The capture channels stay open: a partial
  # blockage there (half density) kept every capture flop out of them.
  foreach inst [all_macros] {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  }
  set channel_east [expr {$second_x + $data_width}]

  # PINS
  # AXI leaves north above the refill unit, east of the data ways. Decode and
  # execute leave east, with the clock and reset between them. The ring enters
  # west into the central band, and the test pins sit south, east of the data
  # ways. The regions stay with the database, and the flow places the pins
  # within them once the cells have a first placement.
  set east_x [expr {$channel_east + $halo}]
  set band_low [expr {$south_tag_y + $tag_height + $halo}]
  set band_high [expr {$north_tag_y - $halo}]
  set middle [expr {$die_height / 2}]

  set_io_pin_constraint -region [format "top:%.2f-%.2f" $east_x $die_width] -pin_names [get_ports axi_*]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$middle + 30}] $die_height] -pin_names [get_ports dec_*]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" [expr {$middle - 30}] [expr {$middle + 30}]] -pin_names [get_ports {clk rst_n}]
  set_io_pin_constraint -region [format "right:%.2f-%.2f" 0 [expr {$middle - 30}]] -pin_names [get_ports ex_*]
  set_io_pin_constraint -region [format "left:%.2f-%.2f" $band_low $band_high] -pin_names [get_ports ring_*]
  set_io_pin_constraint -region [format "bottom:%.2f-%.2f" $east_x $die_width] -pin_names [get_ports {scan_* test_mode}]
}
