# The ECO revision keeps every constraint of the base revision and tightens
# two limits. func.sdc and shift.sdc in this folder set ifu_mode and then read
# this file, as the base files do.
source [file join [file dirname [info script]] .. igloo_ifu.sdc]

# ECO REVISION LIMITS
# The automotive-grade stepping needs 60 ps of hold margin in place of 40 ps,
# at every clock.
set_clock_uncertainty -hold 0.06 [all_clocks]
# The same stepping limits the transition on core nets to 0.8 ns in place of
# 1.2 ns.
set_max_transition 0.8 [current_design]
