full2: frozen RTL, stopped in global routing
============================================

The second run from synthesis, on the frozen RTL (commit 0123e50) with the
flow changes that full1 called for: slew and load repair 30% under the limits,
a hold margin of 0.15 ns, and the pre-route step that moves clock buffers to
their registers' side of the macros. It ran with `NUM_CORES=8` beside other
runs and had not finished global routing after an hour of hold repair with
global-route parasitics, so it has no routed figure.

The frozen RTL meets timing at placement, where full1's RTL did not::

    detailed place report_wns
    wns max 0.00
    worst slack max 0.04

============ ========== ========== ==================
stage        WNS (ns)   TNS (ns)   cell area (um2)
============ ========== ========== ==================
placement    +0.04      0.00       745,937
clock tree   -2.43      -73.9      860,303
============ ========== ========== ==================

After the tree the flow's report falls to -2.43 ns, against -0.48 ns in full1.
The worst paths in that report start at the ring ports and end at ring node
registers, and the ring clock carries delay buffers that the tree builder
added to balance it against `clk`. We have not diagnosed this yet. The
port delays count from the mean clock arrival, so a ring tree balanced to the
core clock's 3.5 ns of insertion may move the ring budgets, and that is the
first thing to read in the next run. Global routing, detailed routing and
sign-off were not reached.
