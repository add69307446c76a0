set ifu_mode shift
source flow/constraints/igloo_ifu.sdc
