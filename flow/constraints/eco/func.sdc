set ifu_mode func
source flow/constraints/eco/igloo_ifu.sdc
