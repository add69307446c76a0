include = "signoff/igloo_ifu_square.limits.toml"
design = "design.json"

# The square derivative: the base revision's netlist in a square outline with
# the memory port north, decode and execute west, the ring east and test
# south. About 43,000 cells and nine macros on a 3.5 mm2 die, so every tool
# gets four times its usual time.
patience = 4

# The Makefile's square build folder, given with -D build=... for another run
[vars]
build = "build/igloo_ifu_square"

# The netlist is a copy of the base revision's synthesized netlist. The final
# database is the derivative's last round's: after the closure stage, which
# repairs the routed layout's last misses on sign-off's parasitics as for the
# base, it takes the redundant tree levels out of the far-side clock branches
# and puts delay cells in front of the hold misses of the routed extraction.
[files]
synth = "$build/synth/igloo_ifu.v"
odb = "$build/results/ihp-sg13g2/igloo_ifu/round/6_final.odb"
gds = "$build/results/ihp-sg13g2/igloo_ifu/round/6_final.gds"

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

# Ring to core: the four event requests and the acknowledge of the core-reset
# flag, each into its own ifu_sync2 in the bridge
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.request[*]_reg", "u_ring_node.reset_acknowledge_reg"]
reason = "four-phase handshakes from ring_clk, each bit a level held until its acknowledge"

# Core to ring: the four acknowledges and the core-reset flag, each into its
# own ifu_sync2 in the ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.acknowledge[*]_reg", "u_bridge.core_reset_flag_n_reg"]
reason = "acknowledge levels of the four-phase handshakes, and the flag that rst_n sets and the ring acknowledges"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.config_data[*]_reg"]
to = ["u_bridge.config_word[*]_reg"]
reason = "loaded on ring_clk with the request's rise and held, with no reset, until the next request; the core loads it only on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_counters.snapshot[*]_reg"]
to = ["u_ring_node.ring_out_data[*]_reg"]
reason = "written by one capture in clk, and read by the ring node only after the synchronized snapshot acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_arlen", "axi_arsize", "axi_arburst", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]"]
reason = "every burst is one WRAP of two 8-byte beats to an 8-byte aligned address, so these AXI fields are fixed"

[[allow]]
what = "unread_input"
names = ["axi_rlast", "axi_rresp[0]"]
reason = "the burst is always two beats, so the refill unit counts them, and rresp bit 1 alone marks SLVERR and DECERR"

# DECKS
# Above 10,000 cells a release runs the kit's main rules alone. The extra rules
# run on one core and take over an hour on this die, so routine runs match the
# release.
[decks]
extra_rules = false

# POWER
# The workload run holds sequential hits and a WFI window, so its activity
# covers the gated branches both running and stopped.
[power]
workload = "test=workload"
