set ifu_mode func
source flow/constraints/igloo_ifu.sdc
