# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(IFU_SDC)
source $::env(IFU_ROOT)/flow/scripts/parasitics.tcl
estimate_parasitics -placement

# MACRO CLOCKS
# The tree builder clocks the SRAMs from the top of each gate's tree, about
# 1 ns ahead of the registers, which cost the memory enables 0.65 ns of setup
# while the read paths had 1.3 ns to spare. Buffers go in front of each macro
# clock pin until it arrives with the mean of its registers, at the slow corner.
proc clock_arrival {pin} {
  return [get_property [get_pins $pin] arrival_max_rise]
}

set register_arrivals {}
foreach inst [[ifu_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [$master getName] eq "sg13g2_slgcp_1"} {
    continue
  }
  set arrival [clock_arrival [$inst getName]/CLK]
  if {$arrival ne "" && abs($arrival) < 1e6} {
    lappend register_arrivals $arrival
  }
}
set register_mean [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
# One buffer is put in and timed, and the rest of the chain follows from its
# delay, since each timing update of the whole block takes seconds.
proc delay_macro_clock {inst count} {
  set pin [$inst getName]/A_CLK
  lassign [[$inst findITerm A_CLK] getAvgXY] found x y
  for {set index 0} {$index < $count} {incr index} {
    insert_buffer -load_pins [get_pins $pin] -buffer_cell $::env(IFU_CLOCK_ROOT_BUFFER) \
      -buffer_name clkmacro_delay -net_name clk_macro_delay
    set buffer [[[[$inst findITerm A_CLK] getNet] getFirstOutput] getInst]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  estimate_parasitics -placement
}

set macro_buffers 0
foreach inst [all_macros] {
  set pin [$inst getName]/A_CLK
  set count 1
  for {set round 0} {$round < 4} {incr round} {
    set before [clock_arrival $pin]
    if {$before >= $register_mean - 0.08 || $count < 1} {
      break
    }
    delay_macro_clock $inst $count
    incr macro_buffers $count
    set step [expr {max(0.03, ([clock_arrival $pin] - $before) / $count)}]
    set count [expr {min(16, int(round(($register_mean - [clock_arrival $pin]) / $step)))}]
  }
  utl::report [format "Macro clock %s: %.3f ns, registers' mean %.3f ns" $pin [clock_arrival $pin] $register_mean]
}
utl::report "Macro clocks: $macro_buffers delay buffers"

# The square derivative splits the write data by capture channel before
# repair (flow/scripts/write_data_split.tcl).
if {[info exists ::env(IFU_WRITE_DATA_SPLIT)] && $::env(IFU_WRITE_DATA_SPLIT)} {
  source $::env(IFU_ROOT)/flow/scripts/write_data_split.tcl
}

# Timing repair leaves slews alone, and after the tree some clock-gate enable
# nets were at 1.7 ns, so slew and load repair runs first.
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
ifu_report_slack "After the tree and repair"
