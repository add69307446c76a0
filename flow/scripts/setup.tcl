source $::env(IFU_ROOT)/flow/lib/ifu.tcl
source $::env(IFU_ROOT)/flow/lib/scan.tcl
