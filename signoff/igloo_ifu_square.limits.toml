# Igloo-IFU square derivative: the block level's limits for the same netlist
# in a square outline, with the memory port on the north edge, decode and
# execute on the west edge, the ring on the east edge and test on the south
kind = "block"
kit = "ihp-sg13g2"
cells = 62000                    # ceiling: twice the planned 31,000 cells

[limits]
ir_drop_pct = 3                  # static drop per rail

[routing]
top_layer = "Metal5"             # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1"   # TopMetal2 stays with the chip

[timing]
max_slew_ns = 1.2                # base revision

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333                # 120 MHz core clock

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 50.0                 # scan shift at 20 MHz

[[timing.clock]]
name = ["ring_clk"]
period_ns = 50.0                 # 20 MHz ring clock, asynchronous to clk

[[timing.clock]]
name = "*"
uncertainty_ns = [0.04, 0.25]    # hold, setup

# PORTS
[[timing.port]]
name = ["dec_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["ex_*"]
modes = ["func"]
input_ns = [0.0, 4.2]

[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_seq_packets_per_kcycle"          # one packet per cycle on sequential hits
min = 1000

[[goal]]
figure = "bench_max_taken_hit_bubbles"           # a predicted-taken BTB hit adds one bubble
max = 1

[[goal]]
figure = "bench_max_redirect_to_packet_cycles"   # redirect to first packet on a hit
max = 5

# OUTLINE
# A square die around the base revision's core area (2,293.92 by 1,432.62 um,
# 3,286,316 um2 at 53% utilization), with margins of 18.9 to 29.3 um from the
# core to the die edge on every side.
[[goal]]
figure = "die_area_um2"
min = 3420000
max = 3470000
