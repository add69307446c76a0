# MACRO DIODES
# Repair after the global route can put a buffer between a macro and the
# diode that stood beside it. The missing diodes are added, legalized and
# routed globally here, before the detailed router.
global_route -start_incremental
set diodes [place_macro_diodes all]
if {[llength $diodes] > 0} {
  detailed_placement
}
global_route -end_incremental
global_connect
ifu_report_slack "After global route"
