include = "signoff/igloo_ifu.limits.toml"
design = "design.json"

[files]
synth = "build/igloo_ifu/synth/igloo_ifu.v"
odb = "build/igloo_ifu/results/ihp-sg13g2/igloo_ifu/base/6_final.odb"
gds = "build/igloo_ifu/results/ihp-sg13g2/igloo_ifu/base/6_final.gds"

# The chip's grid feeds the TopMetal1 pins and its drop adds to the block's,
# so the block keeps 2% of the specification's 3% per rail. The limit itself
# is set by the included file, so the tighter share stands here as a goal.
[[goal]]
figure = "ir_drop_pct"
max = 2

# MODES
[[mode]]
name = "func"
sdc = ["flow/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/shift.sdc"]

# TEST PORTS
# In functional mode the chains are idle, and the flow's constraints give the
# scan ports a fifth of their clock's period, as in shift.
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 20.0]
output_pct = [0.0, 20.0]

# MACROS
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, the clock gates' test enables and the chains are added in the layout flow"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous resets, asserted at once and released through ifu_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "test mode takes both resets straight from the pins, so the tester owns them"
