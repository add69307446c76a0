set ifu_mode shift
source flow/constraints/eco/igloo_ifu.sdc
