full4: the base from a clean checkout
=====================================

`make signoff NUM_CORES=8` on a clean checkout of commit 85811c6, whose flow
scripts equal full3's apart from the faster macro clock alignment of a2de715.
The first start stopped at once, because nothing built the routed base
database that the closure stage reads; 85811c6 gives it its own rule. The
flow then reached GDS in 75 minutes: 4.4 in the tree step (21 in full3), 5.5
in global route and 53 in detailed route with its antenna rounds.

.. image:: full4.png

Stages
------

Slack is the flow's own figure from its stage hooks, worst over slow and
fast. The last row is the ECO script's reading of the routed base on
sign-off's parasitics, before any repair.

============ ========= ========= ========== ======== =============== ===========
stage        WNS (ns)  TNS (ns)  worst hold overflow cell area (um2) utilization
============ ========= ========= ========== ======== =============== ===========
placement    +0.002    0.00      -0.345     not run  761,899         50%
clock tree   -0.000    -0.00     +0.150     not run  903,660         54%
global route -0.185    -0.35     +0.100     0        907,646         54%
routed       -1.422    -119.0    +0.064     0        907,755         54%
============ ========= ========= ========== ======== =============== ===========

Placement and the tree step give full3's figures exactly. The tree step
inserted 2,855 hold buffers and global route 123. Detailed routing ended with
0 violations.

Clock slew
----------

Sign-off on the closure database of this run (the closure script of 85811c6,
build/signoff-full of the checkout) failed clock slew at typical with
194.14 ps of 150 on `u_core.u_refill.axi_rready_reg/CLK`, one of 7,063
register clock pins, in both modes. The same pin reads 192.6 ps on the routed
base before the closure stage, so the miss comes from the tree and not from
the closure's edits; the closure script of that commit resized no register
on that net. The worst clock pins of the routed base at typical, read in OpenROAD with
the typical Liberty and the nominal extraction that the closure stage writes:

======================================================= =========
pin                                                     slew (ps)
======================================================= =========
`_59221_/CLK` (always-on clock gate, east edge)         203.3
`u_core.u_refill.axi_rready_reg/CLK`                    192.6
`clkbuf_leaf_56_clk_refill_buffered28315_regs/A`        191.9
`clkbuf_leaf_58_clk_refill_buffered28315_regs/A`        178.9
`clkbuf_leaf_59_clk_refill_buffered28315_regs/A`        160.4
`clkmacro_delay28550/A`                                 142.9
`clkbuf_leaf_8_clk_fetch_buffered28313/A`               139.7
`u_core.u_refill.burst_open_reg/CLK`                    135.7
======================================================= =========

Sign-off counts register clock pins alone, so of these it reads only the AXI
register. Two nets carry them. `clknet_1_0_0_clk_always_on28226` is the always-on
tree's second level: one `sg13g2_buf_16` in the middle of the block drives
two clock gates 1,812 um apart, at the west edge (ring side) and the east
edge (execute side). `clknet_4_11__leaf_clk_refill_buffered28315_regs`, a
branch of the refill tree, drives three leaf buffers, a dummy load and three
registers directly, the AXI ready register 696 um from its buffer. 168 clock nets
have a load more than 300 um from their driver, so distance alone does not
pick these two out, while slew does.

That whole sign-off ended SIGNOFF FAIL on setup and the stale record, with
clocks and mutants open; the project's checks passed on its database. The
checkout's `make signoff` was then stopped in its ECO step, whose script has
since changed, so that run has no ECO result.

The kit's extra DRC rules (`make signoff-extra-drc`, all 862 rules) gave 0
markers on this run's routed GDS, in 110 minutes on one core.
