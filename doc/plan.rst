Igloo-IFU plan
==============

Igloo-IFU is the instruction fetch unit of a single-core RV32IMC controller. It
gives decode one 8-byte packet per cycle from a 16 KB four-way instruction
cache, predicts branches with a branch target buffer (BTB), a gshare table and
a return stack, and saves array energy with way pointers and a loop filter. We
harden it as one flat block, `igloo_ifu`, in IHP SG13G2 at 120 MHz, with about
31,000 standard cells and nine SRAM macros.

What is seen at the ports is specified in the Igloo-IFU interface document.
This plan follows it and does not repeat its tables. The RTL is frozen at
commit 2c3cf8c, which repairs four faults of the RTL frozen at commit 0123e50
(a ring invalidate that stopped fetch, the line buffer after a redirect in
WFI, the wait of a replaced tag pointer write, and the configuration word
during a ring reset). The outline derived under Core outline is unchanged. A
later RTL change needs a reason from a report, a review finding or a failing
test. Planning
figures are marked as such, and measured ones name their run in the run
table.

Units and memories
------------------

============ ============================ =================================================
unit         clock group                  contents
============ ============================ =================================================
next-fetch   fetch, predict, always-on    F0 address mux, next-address and redirect
                                          registers, gshare table of 512 two-bit counters,
                                          9-bit global history, 8-entry return stack
cache        fetch                        four data ways and four tag ways, 256 sets of
                                          16-byte lines, index PC[11:4], tag PC[31:12]
BTB          fetch, predict               256 entries indexed by PC[10:3], one branch per
                                          packet, two-entry write queue
loop filter  predict                      loop start and end registers, 64 trained bits,
                                          branch trace table (BTT) of `BTT_DEPTH` entries
refill       refill                       AXI4 read master, line buffer, pseudo-LRU
                                          (3 bits per set), invalidate walk
counters     counters                     eight 32-bit event counters
ring node    `ring_clk`                   ring node, ring side of the handshakes,
                                          configuration word
============ ============================ =================================================

Predictor state and the BTT are flops.
`BTT_DEPTH` is planned at 32 and may be set from 16 to 48. It moves the cell
count more than any other choice, and we set it to 48 from the first
synthesis (see Cell count).

========= ================================= ========== =====================================
instances macro                             words      entry
========= ================================= ========== =====================================
D0 to D3  `RM_IHPSG13_1P_512x64_c2_bm_bist` 512 x 64   one 8-byte packet, two words a line
T0 to T3  `RM_IHPSG13_1P_256x32_c2_bm_bist` 256 x 32   valid, 20-bit tag, sequential-line
                                                       pointer (valid, way), 24 bits used
B         `RM_IHPSG13_1P_256x48_c2_bm_bist` 256 x 48   valid, partial tag PC[19:11], slot,
                                                       type, target PC[31:1], target-line
                                                       pointer (valid, way), 48 bits
========= ================================= ========== =====================================

The SRAMs sit behind one wrapper per macro type. Their BIST pins are tied
inactive and `A_DLY` is tied to 1. Pointer updates use the bit mask `A_BM`.
The flow platform carries no 256x32 view, so the flow reads that macro's LEF
and Liberty from the kit's SRAM library.

Pipeline
--------

======= =================================================================
stage   work
======= =================================================================
F0      next address select, way enables and BTB enable, driven
        combinationally to the address and enable pins of all nine macros
F1      macro read with every macro output registered at the end of the
        stage, gshare read, BTT lookup and trained-bit reads
F2      tag compare and way select, BTB or BTT partial-tag compare, slot
        check and taken select, next address for F0
F3      four-entry packet queue, whose head drives the decode port
======= =================================================================

On sequential hits F0 issues every cycle and decode gets one packet a cycle.
A predicted-taken hit is resolved in F2, and the F0 mux takes the target in
the same cycle. The sequential fetch that F1 holds at that moment is squashed,
which is the one bubble, so the target packet reaches decode two cycles after
the branch packet.

F0 issues only when the queue has room for every fetch in flight. The credit
count is registered, so `dec_ready` reaches only the queue and never the
next-fetch loop, and a stall of any length loses nothing.

Execute inputs are registered at the port. A redirect presented in cycle t
drives the macros in t+1, is read in t+2, is selected in t+3 and is at decode
in t+4 on a hit. That is four cycles against the specification's five. Three
cases take five, never more on a hit (the interface document, section
Redirect): a redirect that waits for the second line write of a refill in its
set, one whose BTB write meets two queued execute writes, and one that comes
while `ex_wfi` is high or in the cycle in which it falls, since the root gates
open a cycle later.

A redirect withdraws everything older at once. From t+1 `dec_valid` is low,
and at the end of t+1 the queue and every fetch in flight are discarded. This
holds even while an invalidate walk or the reset walk keeps the redirect
waiting. A packet that decode takes in cycle t itself is older than the
redirect, and decode discards it.

Next-fetch loop
---------------

The loop runs from the F2 registers (BTB or BTT entry, direction bits, tag
entries, return stack top) through the partial-tag compare and taken select,
through the F0 mux, and across the macro field to the address and enable pins
of all nine macros. It is one cycle by architecture, and its budget is derived
under Timing budget.

F0 picks its address in this order:

#. the invalidate walk or the reset walk,
#. a redirect from execute,
#. a refill replay,
#. a stale-pointer replay, or the predicted target of a valid fetch in F2,
#. the held next address,
#. the sequential address (F1 PC plus 8).

A next-address register keeps whatever F0 selected in a cycle in which it did
not issue. A decision made in F2 while the credit rule holds F0 is therefore
never lost. The redirect register holds its value until F0 takes it, and a
later redirect replaces it. A redirect cancels a pending refill replay and a
pending stale-pointer replay, but an open burst still completes on AXI and its
line is allocated as usual.

Way pointers
------------

When a way pointer is valid, only that tag way and that data way get `A_MEN`.
Otherwise all four ways are enabled. Each fetch finds its pointer as follows:

- the second packet of a line reuses the first packet's way,
- the first packet of the next line uses the sequential pointer read with the
  first packet of the previous line,
- a predicted-taken target uses the pointer of its BTB or BTT entry,
- a predicted return uses the way that the return stack pushed with the
  return address (the call packet's way, or the sequential pointer when the
  return address is in the next line).

A mismatch in the single-way tag compare is a stale pointer. F2 replays the
fetch once with all four ways. The replayed array access comes two stages
behind, so decode sees the packet two cycles later than with a correct
pointer. The specification's "one replay cycle" is read as one replayed fetch,
because the stale pointer is known only after the F2 tag compare and the
replayed read must then pass through the arrays again.

After a four-way fetch resolves its way, the pointer that should have named it
is written with `A_BM`. A tag pointer write waits for a cycle in which its way
is not read. A BTB pointer write joins the BTB write queue. Any write that has
waited 16 fetches takes one fetch cycle, so pointers also get written in code
that reads the arrays every cycle. A tag pointer write that replaces a pending
one for the same way keeps its wait, so that a write which a short loop queues
again in every pass, before sixteen fetches have passed, still comes due. A refill, the invalidate walk or an execute
write to the same set and way, or to the same BTB index, drops the pending
pointer write, so a new line never inherits the old line's pointer. Returns
never write the BTB pointer, so returns to alternating call sites keep theirs.

Branch prediction
-----------------

A fetch hits the BTB when the entry is valid, its partial tag matches and its
slot is not below the fetch's start halfword. Jumps, calls and returns are then
taken, and conditional branches follow their gshare counter. A branch is
recorded against the packet that holds its last halfword, so a 32-bit branch
that straddles two packets redirects only after both are fetched. A call
pushes the halfword address after its slot, together with the way of that
line.

Execute sends an update for every resolved branch with the gshare index and
return stack pointer that decode received with the packet. A redirect that
comes with an update restores the global history and stack pointer from it.
The exact rules are in the interface document, section Execute.

BTB writes from execute and BTB pointer writes share a two-entry queue. It
drains in cycles in which F0 does not read the BTB (filter state, credit
stalls, refill waits). A squashed fetch has already read the BTB, so a bubble
is not an idle cycle. A full queue, or an entry that has waited 16 fetches,
takes one fetch cycle.

The partial tag can alias. An entry written for another packet can match on
PC[19:11] with a slot that lies inside a 32-bit instruction. It would hit again
after every redirect, and fetch would never get past it. Two rules close this
hazard:

- execute sends a clear update (`ex_update_clear`) with the redirect whenever
  a predicted-taken slot ends no branch, which writes an invalid entry,
- a fetch whose index has an execute write still in the queue takes the
  queued entry in place of the one it read, so a removed entry cannot hit
  while its clear waits in the queue and a rewritten branch is predicted from
  its next fetch on. A fetch predicted from the BTT forwards too, which keeps
  the stream equal with the filter on and off.

Loop filter
-----------

A predicted-taken backward branch whose target lies within 64 packets starts a
loop. The next iteration trains. Every BTB hit inside the body is copied into
the BTT with its offset from the loop start, and every body packet fetched sets
its trained bit. From the next taken loop branch the filter runs. The BTB is
then not enabled for trained packets, and the F2 entry register is loaded from
the BTT. An untrained packet, such as the other arm of an if/else, still reads
the BTB and adds its hit to the BTT.

The trained bits for the sequential address and for the BTT target are read in
F1 and registered, so the loop only selects between them. Filtering ends on
any redirect or walk, a BTB write into the body, a taken branch out of the body, a
fall-through past the loop end or a full BTT. Predictions from the BTT equal
those the BTB would give, so the packet stream is the same with the filter on
or off.

A trained packet still reads the BTB when it is fetched as the target of a
return, as the target of a taken prediction whose entry came from the BTB or
the write queue, or as a replay (the interface document's loop filter
section lists the cases). Predictions are unaffected. The reference model was
run on the twelve bench programs with and without the second case: reading
the BTT at such trained targets would save 8 of 219,187 BTB reads (1 in
loops, 6 in resets, 1 in wfi, none in the other nine).

Refill
------

A miss issues one AXI4 WRAP burst of two 8-byte beats for its line, critical
packet first, and only one burst is outstanding. The refill unit keeps each
beat with its response. A line without an error is written to the way that
pseudo-LRU picks and fetched again from the array (the refill replay).

A line with an error on either beat is not allocated. It stays in the line
buffer, which serves fetches to that line without a lookup or a new burst until
the next redirect, and each packet's `dec_fault` follows its own beat. Without
this the refill replay would miss again and issue the same burst forever. The
service ends when fetch takes a redirect, on the refill clock, because the
execute port's arrival pulse comes from the free clock and is lost when a
redirect arrives in WFI after the refill gate has shut. A walk ends it too.

The invalidate walk clears the valid bits of all 256 sets in every tag way and
in the BTB, one set a cycle. A burst that is open when a walk starts, or that
ends as it starts, completes on AXI and allocates nothing, so no line fetched
before a fence survives it.

An execute or reset walk discards the queue and every fetch in flight, and
fetch waits for a redirect. A ring walk cannot: execute is not told of it and
sends no redirect. The ring's request only blocks issue. The fetches in F1 and
F2 go on to the queue, to a refill replay or to the held next address as in
any stall, and the walk starts once F1 and F2 are empty, so that no array read
is in flight when the walk writes. The queue is kept and decode goes on taking
it. When the walk ends, F0 picks the replay or the held address as usual, and
the stream goes on where it stopped. The walk returns the loop filter to idle,
since its BTT stands for the BTB entries that the walk clears, and a walk that
drops a line (its burst ending as the walk starts, or its write still due)
releases the waiting miss for its replay at once.

Floorplan
---------

Macro area
~~~~~~~~~~

The sizes come from the kit's LEF files.

========== ======================= ================ =========== =================
macro      size (um)               area (um2)       count       total (um2)
========== ======================= ================ =========== =================
512x64     784.48 x 191.34         150,102          4           600,410
256x32     416.64 x 118.78         49,488           4           197,954
256x48     596.48 x 118.78         70,850           1           70,850
all                                                 9           869,214
========== ======================= ================ =========== =================

The macros take about 0.87 mm2.

Cell area
~~~~~~~~~

The flop count is estimated from the storage named above.

======================================== ===========
group                                    flops
======================================== ===========
gshare (512 x 2)                         1,024
BTT (32 entries of about 45 bits)        1,440
pseudo-LRU (256 x 3)                     768
packet queue (4 x 142)                   568
macro capture (256 data, 96 tag, 48 BTB) 400
return stack (8 x 34)                    272
counters and snapshot (2 x 8 x 32)       512
execute port registers                   113
line buffer, BTB queue, trained bits     330
pipeline, control and ring node          about 570
total                                    about 6,000
======================================== ===========

With the scan flop `sg13g2_sdfrbpq_1` at 63.5 um2, 6,000 flops take
381,000 um2. About 25,000 other cells at an average of 9.5 um2 (a mix of
2-input gates at 7.3 to 9.1 um2, muxes at 18.1 um2 and buffers) add
237,500 um2, so synthesis and scan give about 0.62 mm2. We allow 18% for the
clock tree, hold buffers and repair, which gives about 0.73 mm2. These are
estimates. Each BTT entry adds about 45 flops and its compare logic, so the
accepted range of `BTT_DEPTH` moves the count by about 720 flops either way.

Cell count
~~~~~~~~~~

The first full synthesis (flow/synth.tcl, slow Liberty, RTL of run real3 in the run
table) counted cells with buffers and ties aside:

=========== ============= ================= ===========
`BTT_DEPTH` logic cells   buffers and ties  all cells
=========== ============= ================= ===========
16          24,278        2,411             26,698
32          26,217        2,574             28,800
48          28,324        2,677             31,010
=========== ============= ================= ===========

The nine SRAMs are included in the last column. 48 entries come nearest the
planned 31,000 logic cells and are the design's setting. The count is still
2,676 cells (8.6%) below the estimate. The flop count (about 6,400 with the
scan and synchronizer flops) is close to the plan, but the combinational
logic maps to fewer and larger cells (and-or-invert gates and muxes) than the
average of 9.5 um2 that the estimate assumed. No function was added or cut to
close the gap.

Core outline
~~~~~~~~~~~~

At 53% utilization the core needs (0.73 + 0.87) / 0.53 = 3.02 mm2. A 1.6:1
rectangle of that area is 2,197 by 1,373 um, which was the planning outline.

The floorplan script derives the outline from the synthesized netlist of the
frozen RTL (run full2). Standard cells without synthesis buffers take
559,795 um2. Swapping every flop for its scan twin and allowing 32% for the
clock tree, hold buffers and repair gives 874,257 um2, and the macros add
869,214 um2. At 53% the core is then (874,257 + 869,214) / 0.53 = 3.290 mm2,
and a 1.6:1 rectangle of that area snapped to the site and row grid is
2,293.92 by 1,432.62 um (4,779 sites by 379 rows, 3.286 mm2, 53.05%). The
growth allowance of 32% comes from the first clock-tree run, in which 20%
left the cells at 55% utilization after the tree.

The netlist of the frozen RTL gives 568,836 um2 of cells and 886,191 um2
after scan and growth, which fill 53.4% of the fixed outline with the macros.

This outline is fixed at RTL freeze. The flow still reports the derived
outline next to the fixed one, and the utilization check fails when the fixed
outline no longer holds the derived cell area at 53% within half a point.

Macro rows
~~~~~~~~~~

Every signal pin of the macros is on the bottom edge, on Metal2, and the
macros obstruct Metal1 to Metal4. We therefore use only R0 (pins facing south)
and MX (pins facing north), and face every pin row towards the logic that it
serves. Every macro keeps a 40 um halo, and macros in one row are 80 um apart.

======= =============== ====== ================================ ===================
row     macros          orient position                         pin edge (y, um)
======= =============== ====== ================================ ===================
north   D0, D1          R0     on the north edge, from x = 0    1,188.7
upper   T0, T1, B       R0     below the north row              889.9
lower   T2, T3          MX     above the south row              490.1
south   D2, D3          MX     on the south edge, from x = 0    191.3
======= =============== ====== ================================ ===================

From the north edge down, the stack is a data row (191.34 um), its halo, a
channel of 100 um, the tag row's halo and the tag row (118.78 um), which is
490.1 um. The same holds from the south edge. The central band between the tag
rows is then 1,380 - 2 x 490.1 = 399.8 um high, 319.8 um clear of halos.

The channels between each data row and its tag row hold that data row's
capture flops, right at the `A_DOUT` pins. The central band holds the
next-fetch logic, the tag and BTB capture registers, gshare and the BTT. The
address and enable pins sit at the middle of each macro's bottom edge, so the
centroid of the nine `A_MEN` pins lies at x 757, y 766 in die coordinates,
and the farthest (D3) is 1,080 um away in Manhattan distance, as measured on
the floorplan database. The F0 mux is placed at that centroid.

The north data row ends at x = 1,649 um, and with its halo at 1,689 um. The
east strip, about 510 um wide, holds the way mux, the packet queue, the execute
port registers and, in its north part under the AXI pins, the refill unit.
The ring node sits at the west end of the central band.

Pin edges
~~~~~~~~~

========= ============================================== ============================
edge      ports                                          span
========= ============================================== ============================
east      `clk`, `rst_n`, `dec_*` (144), `ex_*` (113)    full height
north     `axi_*` (116)                                  east strip, x 1,689 to 2,200
west      `ring_*` (24, with clock and reset)            central band
south     `scan_en`, `test_mode`, `scan_in`, `scan_out`  east strip
========= ============================================== ============================

The data rows cover the north and south edges up to x 1,689 um, so the AXI and
test pins go to the east strip. Pins on the east and west edges use Metal3, and
on the north and south edges Metal2 and Metal4.

Power grid
~~~~~~~~~~

The grid uses Metal1 rails, horizontal Metal5 stripes and vertical TopMetal1
stripes. The Metal5 stripes cross the macros' vertical Metal4 supply pins
(`VDD!` and `VDDARRAY!` to VDD, `VSS!` to VSS) and connect to them. The block's
supply pins are the TopMetal1 stripes. TopMetal2 is left to the chip, and the
flow platform's stock grid, which uses TopMetal2, is not used.

Antenna diodes at the macros
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check and sign-off judge an SRAM pin by its abstract,
which gives each input a gate area and each output a driver. The kit's rules
are judged on the GDS, with the gates and metal inside the SRAM, and there a
driver or a diode protects a gate only from the metal level that joins them.
An SRAM's own wire on an input takes up to 41% of the ratio limit of 200,
and the route into the pin, joined to its driver only on a higher level, can
take the rest. So every signal input of a macro, tied BIST inputs too, has
an `sg13g2_antennanp` on its net beside it, on the rows just outside the
macro's 40 um halo, and every standard cell input that a macro output drives
has one beside its cell. A diode on the net within 40 um of that spot counts
(`place_macro_diodes` in `flow/lib/ifu.tcl`). Each diode takes the free
site nearest its spot, within 60 um in x and 40 um in y, and is FIRM, so
that the detailed placer moves the other cells off it rather than push it
along a crowded pin edge. The global-route step places them before its
first route, where only fixed cells and other diodes take room, and again
after its repair; the closure and ECO stages and the derivative's last
round add the ones that their edits make necessary on free sites, and route
their nets. On the base that is 2,263 diodes before the first global route,
40 after its repair and 23 in the closure stage: 2,326 in its final
database, 12,661 um2 or 1.37% of the standard cell area (run full15).

In the square derivative the data ways 0 and 1 face each other across a
channel with 42 um of rows between their halos, where each way's 284
inputs want a diode. Legalizing its tree database with the diodes moved
704 cells over 20 um, up to 211 um, and its global route then stopped on
congestion (run full15), so the derivative has no layout with the diodes.

The project's antenna check (`make antenna-gds`, `scripts/antenna_gds.py`)
runs a strict copy of the kit's antenna deck, written at run time, on a
final GDS: each metal level counts in full until a driver or diode joins the
net, and the limit without a diode applies to every net. A marker up to a
ratio of 220 is listed as standing; any other marker fails the check. It
takes about ten minutes on one thread, and `make signoff` runs it on each
final GDS. Nets that enter through the block's input ports have no driver
inside the block, so the check reads their pin and wire alone; the chip's
driver and diode (integration notes, section Hand-off views) join them there.

Clocking
--------

`clk` enters on the east edge. One level below the port it feeds four root
clock gates, each an `sg13g2_slgcp_1` behind the clock gate wrapper, whose
test enable follows `scan_en` in test mode.

============ ============================================================
root gate    registers and macros behind it
============ ============================================================
fetch        fetch pipeline, packet queue and all nine macros
predict      gshare, return stack, BTB write queue, loop filter
refill       AXI master, line buffer, pseudo-LRU, invalidate walk
counters     the eight event counters
============ ============================================================

A small always-on group stays on the free-running clock. It holds the reset
synchronizer, the execute port registers, the redirect register, WFI control,
the core side of the ring handshakes, the configuration word and the counter
snapshot registers. The snapshot registers have a local gate of their own.
Register groups with an enable get local gates below the root gates.

Synthesis leaves out of local gating the groups whose enable is decided late
in F2: the BTB write queue, the return stack entries and the tag pointer's
pending write (458 flops). Their gate would take its clock a tree depth ahead of the
registers, and in run full1 such enables failed by up to 1.6 ns. These
registers keep their enable muxes, and the idle ratio shows the cost. The
event counters stay gated. Without a gate their enable became the carry-in of
a 32-bit ripple chain, which missed setup by 1.5 ns at placement. 86 clock
gates remain of 100, root gates included.

Clock tree
~~~~~~~~~~

The root gates are one level below the port in the netlist. The first routed
run (full1) measured 3.4 to 3.9 ns of insertion at the slow corner. The tree
builder had put the gates 1.1 ns down a tree that also served the always-on
registers on both edges, and it then padded every shorter branch with chains
of up to 20 delay buffers to match the deepest branch behind a local gate.
That branch was deep because the kit's only clock gate is a size-1 cell. It
drove the wire to its tree's first buffer with 0.7 ns of slew.

The tree is now built to a plan, in this order:

- The four root gates and an always-on root buffer stand together at the
  centroid of all `clk` sinks (about the middle of the core).
- A trunk of `sg13g2_buf_16` carries `clk` from its pin to that cluster, one
  buffer every 300 um at most (three buffers for about 900 um).
- Every clock gate, root or local, drives a `sg13g2_buf_16` placed beside it,
  and its tree starts at that buffer.
- The tree builder spaces its buffers up to 300 um apart, clusters at most
  eight sinks within 50 um, and puts no more than four macro pins or gates
  within 100 um on one buffer, so that no leaf drives across the die.
- It then pads the shallower branches to the deepest one, as before.
- After the tree, buffers go in front of each macro clock pin until it
  arrives with the mean of the registers.

At the slow corner a `sg13g2_buf_16` stage with a few hundred microns of wire
takes about 0.14 ns, a gate about 0.2 ns and a leaf stage about 0.17 ns. The
expected insertion is then:

============================================= ======== ==========
step                                          stages   slow (ns)
============================================= ======== ==========
pin and trunk to the cluster                  3        0.50
root gate and its buffer                      2        0.35
gate tree to a local gate                     3        0.50
local gate and its buffer                     2        0.35
local tree to the registers                   3        0.50
total, deepest branch                         13       2.2
============================================= ======== ==========

Registers directly behind a root gate have about five stages (0.8 ns) less
and are padded to the deepest branch. The target is therefore 2.2 to 2.6 ns
with under 0.3 ns of skew in each group. A trial of this structure on run
full2's placement gave 2.30 to 2.90 ns (mean 2.58 ns), with 0.05 to 0.35 ns of
skew in each group except the fetch group (0.60 ns), and 39 padding buffers
in place of 163. In run full3, the first routed run with this tree, the
registers' clocks arrive 2.21 to 2.72 ns after the pin at slow, with 0.52 ns
of skew over all `clk` sinks, against 3.07 to 3.66 ns in full1. Sign-off
reads a mean of 2.42 ns at slow, 1.55 ns at typical and 1.06 ns at fast.

With 5% derating, the part of the insertion that launch and capture do not
share costs setup directly, so the 1.2 ns saved against full1 is worth about
0.1 ns on every path between groups.

The tree step itself still builds clock nets over the slew limit (two in run
full4). The closure stage finds them by their slew on sign-off's parasitics
and splits them (the run record closure4), so the fix comes after routing and
costs a round of hold repair (82 buffers in closure4). The stage judges slew
at slow in its own session, where a pin that meets 150 ps at typical reads
up to 198 ps. Its threshold of 0.21 ns rests on full4's two nets, and a net
between the two readings would pass the repair and fail sign-off.

The macros' clock pins are behind the fetch gate. The tree builder clocks them
from the top of the gate's tree, about 1 ns ahead of the registers. In the
trial that cost the memory enables 0.65 ns of setup, while the read paths had
1.3 ns to spare. Aligned with the registers' mean, the memory enables were
within 0.06 ns and the read paths kept 0.49 ns, so the macro clocks are
balanced with the registers, as planned. In run full1 the tree put 55 hold
buffers on 55 of the 664 macro inputs that logic drives, so an early macro
clock for hold is not needed.

`ring_clk` enters on the west edge and clocks only the ring node and the ring
side of the handshakes. It is asynchronous to `clk`. Every ring-to-core event
(configuration word, invalidate, counter clear, snapshot) is a four-phase
request and acknowledge through two-flop synchronizer wrappers. Either reset
returns the handshakes to idle, so no outcome depends on the parity of earlier
requests.

Full scan uses one chain group per clock, stitched by location. Chains 0 to 6
are on `clk` and chain 7 on `ring_clk`. The integration notes (section Scan)
give the delivered chain lengths; the estimate made here before synthesis, 860
flops a `clk` chain and a shift load of 43 us at 20 MHz, was low. No chain ends
on a synchronizer's first stage.

Resets
------

Each reset is asserted asynchronously and released through a two-flop
synchronizer on its own clock. In test mode both come straight from the pins.
No port accepts a transfer while the logic behind it is in reset.

A core reset alone holds `dec_valid`, `axi_arvalid` and `axi_rready` low and
ignores the execute inputs. The predictors (gshare counters to weakly
not-taken, history and stack pointer to zero) and the counters are reset while
`rst_n` is low. After release the core walks all 256 sets to invalidate the
tags and the BTB. A redirect that arrives during the walk is held and taken
when the walk ends.
The ring keeps running, and a counter read during the reset answers with the
core-in-reset status and zero data.

The ring node must send the configuration word again after every core reset,
including one shorter than a `ring_clk` period. A core-reset flag is set
asynchronously by `rst_n` and cleared only after the ring side has
acknowledged it, so a short pulse is never missed.

A ring reset alone holds `ring_out_valid` low and restores the configuration
defaults on the ring side. The core keeps fetching on its current word and
takes the default word when the ring node sends it after release. The
snapshot registers take no reset, so a core reset cannot clear them under a
ring read. The ring node's configuration transfer register takes no reset
either. It is loaded from the configuration word with each request, the
resend after a reset included, so a ring reset cannot change a word that the
core may still load on a request that its synchronizer has already taken.

Configuration word after a reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface document fixes when the word reaches the core after either
reset. We derive the window from the synchronizer depths and the handshake.
R1 to R5 are the rising `ring_clk` edges after `ring_rst_n` rises, and C1 is
the first rising `clk` edge after the edge that raises the request.

In a ring reset alone the core is running, so the core-reset flag is high and
static, and every step on the ring side falls on a fixed edge:

=========== ========================================================
edge        ring node
=========== ========================================================
R1, R2      the reset synchronizer releases the node after R2
R3          the node's flag synchronizer takes the flag into its first
            stage; its second stage still reads the reset value, so the
            node takes the core to be in reset and raises its acknowledge
R4          the second stage reads the flag high, and the node sees the
            core out of reset
R5          the flag is seen cleared while acknowledged, and the word
            that the ring reset left pending goes out with its request
=========== ========================================================

The request then crosses a two-flop synchronizer on `clk`. C1 takes it into
the first stage, C2 shows it to the bridge, and C3 loads the word and raises the
acknowledge. When the first stage resolves late, all of this moves one edge,
to C4. C1 lies between 0 and 1 `clk` period after R5, so the word is taken 2 to
4 periods after R5. At the nominal clocks that is 217 to 283 ns after
`ring_rst_n` rises, since R5 lies 200 to 250 ns after it. Only the crossing
into `clk` is uncertain. A flag synchronizer whose first stage kept its value
through the ring reset would send on R4, six `clk` periods early.

After a core reset alone the flag falls with `rst_n` and rises once the node
has acknowledged it (at most eight `ring_clk` cycles after `rst_n` rises). The
node sees it cleared two edges after it rises, the first edge after that marks
the reset's end and sets the word pending, and the second sends it, or the
first sends it already when a write was waiting. That is at most ten
`ring_clk` cycles, or 500 ns, after `rst_n` rises, and the core takes the word
2 to 4 `clk` periods later. The reset walk takes 256 cycles (2.1 us), so the
word is always in force before the first fetch.

A word acts in the cycle after the edge that takes it. The predict enable bit
acts on the packet in F2 in that cycle, which crosses decode on a later edge. The counters' gate takes its enable from a register, so a rising
counters enable bit counts the events of the second edge after the one that
takes the word, while a falling one stops the counters at once through their
own enable.

The resets run checks the ring reset window from the ports at three phases of
`ring_clk` against `clk`, with the sending edge 1.7, 3.8 and 5.8 ns after a
`clk` edge. The word 06 turns predictions and counters off before each ring
reset. No packet may cross decode predicted taken up to C3, and counters 0
and 7 must equal the transfers from the second edge after C3 or C4. Decode is
held from the release to R5 and execute lags by eight cycles, so that a packet
crosses decode in every cycle around the window and the counters single out
one edge. Simulation has no metastability, so it always gives C3, and the
late case is allowed but never seen. The core reset window hides inside the
walk, so the bench checks only its result: after a core reset with predict
enable off in the ring's word, no packet is predicted taken. The reference
model runs each program with one configuration word, so the window does not
reach its counters.

Power and the idle ratio
------------------------

When `ex_wfi` rises, fetch stops issuing, an open burst completes, the queue
and pipeline are flushed and `dec_valid` stays low. Then all four root gates
close. A ring command during WFI opens the gates that it needs (the fetch,
predict and refill gates for an invalidate walk, the counters gate for a
clear) and closes them again.
Fetch resumes at the first redirect, which is held until `ex_wfi` has fallen.

In WFI only the always-on group is clocked. By our count that is about 170 of
the 6,000 flops (about 145 in the execute port and redirect registers, the
rest in the handshakes, reset synchronizer, WFI control and configuration
word). The trunk up to the root gates and the leakage come on top.

The idle ratio is the standard-cell power over a WFI window divided by that
over a sequential-hit window of the same workload run, with the activity of
the final netlist. It must be at most 15%, judged at the slow corner (1.08 V,
125 C), at which the specification states its targets and where leakage is
highest. The check prints typical (1.20 V, 25 C) and fast (1.32 V, -40 C)
beside it for information. Each corner is analysed in a session of its own with the kit's
Liberty for the cells and the SRAMs and the flow's SPEF of that corner: the
final extraction with the kit's rules (nominal RC) at typical, and the
copies with every capacitance scaled by 1.12 at slow and 0.88 at fast, which
the closure stage and the ECO write as sign-off scales them. Each line
splits the standard-cell power into leakage and the rest.

Release run full11 (commit 23879d9) measured on the final databases:

================== =========== =========== ===========
configuration      slow        typical     fast
================== =========== =========== ===========
`igloo_ifu`        3.90%       3.77%       3.77%
`igloo_ifu_eco`    3.89%       3.76%       3.76%
`igloo_ifu_square` 3.64%       3.51%       3.51%
================== =========== =========== ===========

At slow the base draws 1.628 mW of standard-cell power in WFI, of which
0.064 mW is leakage, against 41.74 mW (0.062 mW leakage) on sequential
hits. Leakage is about 4.6 times its typical value at slow, but it is 4% of
the WFI figure; the rest is the always-on group's clock and register power
at 120 MHz. Switching power falls with the lower supply in both windows,
and the ratio moves by little more than a tenth of a point between corners.
Read with nominal RC at every corner, the base gave 3.86% at slow and 3.81%
at fast: the slow corner's larger capacitance adds 0.04 points, since the
WFI window's power rests more on wire load than the sequential window's. The integration notes give the block's power
by corner, macros included.

The specification allows 3% static IR drop per rail, for the block and the
chip together, because the chip's TopMetal2 grid feeds the block's TopMetal1
pins and the two drops add. The block takes 2% (24 mV at 1.2 V) and leaves 1%
(12 mV) to the chip. The block's own sign-off configuration tightens
`ir_drop_pct` to 2.

Timing budget
-------------

All budgets are at the slow corner (1.08 V, 125 C) with 5% derates. The
period is 8.333 ns and the setup uncertainty 0.25 ns, which leaves 8.08 ns.
The SRAM figures come from the kit's Liberty views, which exist at slow,
typical and fast, so none of them rests on a typical-only model.

Next-fetch loop budget
~~~~~~~~~~~~~~~~~~~~~~

====================================================== ============
step                                                   ns
====================================================== ============
clock-to-Q of the F2 registers                         0.45
partial-tag compare, slot check and taken select       1.8
F0 mux                                                 0.8
distribution over about 1 mm to nine macros            2.0
sum                                                    5.05
derated by 5%                                          5.30
`A_MEN` setup (input slew 0.19 to 0.595 ns)            0.45 to 0.80
clock-path OCV (5% of about 2 ns, launch and capture)  0.2
total                                                  5.95 to 6.30
====================================================== ============

This leaves 2.13 to 1.78 ns of the 8.08 ns, so about 2.0 ns. `A_MEN` binds.
The address pins' setup is negative in the tables (-0.59 ns at 0.19 ns clock
and data slew). The `A_MEN` setup grows with its input slew, so every macro
input pin is held to 0.595 ns, the macros' own limit. The logic figures (1.8,
0.8 and 2.0 ns) are estimates until placed timing replaces them.

Macro read path
~~~~~~~~~~~~~~~

The 512x64 data ways are the slowest macros. At 0.19 ns clock slew and 10 fF
their clock-to-out is 6.50 ns, derated to 6.83 ns. With 0.30 ns of setup for
the scan flop (at 0.08 ns data slew) and 0.25 ns uncertainty the path takes
7.38 of 8.33 ns, which leaves 0.95 ns. Clock OCV on any part of the tree that
the macro and its capture flop do not share comes off that, as does the wire
from `A_DOUT` to the flop. The capture flops therefore sit in the channel at
the pins, and the macro and its flops share the fetch gate's branch. The tag
and BTB macros read in 5.22 and 5.35 ns under the same conditions and have
2.2 to 2.3 ns to spare.

Hold on macro inputs
~~~~~~~~~~~~~~~~~~~~

The SRAM hold times are large. At the smallest slews in the tables they are:

=============== ============ ============
pin             slow (ns)    fast (ns)
=============== ============ ============
`A_ADDR`        0.85         0.34
`A_MEN`         0.38         0.18
`A_DIN`, `A_BM` 0.91 to 1.08 0.36 to 0.42
=============== ============ ============

They grow with clock slew (`A_ADDR` needs 1.02 ns at slow with a 0.19 ns clock
slew and a sharp data edge). The kit's fast SRAM view is characterized at
-55 C, and the standard cells' at -40 C.

A register that drives a data way's `A_DIN` over a short wire gives about
0.45 ns of clock-to-Q at slow, so before derates it needs about 0.64 ns more
(1.05 + 0.04 - 0.45). One
`sg13g2_dlygate4sd3_1` gives 0.54 to 0.75 ns there. At fast the register gives
about 0.2 ns against 0.41 + 0.04 ns, and the same cell gives 0.24 to 0.32 ns.
Both corners need about one such cell a pin. If every `A_DIN` and `A_BM` pin of
the nine macros needs one, that is 864 cells and 14,100 um2, about 1.9% of the
cell area, and twice that if some need two. This is an estimate. `A_ADDR` and
`A_MEN` are driven through the F0 mux and the distribution tree, so they
should need few buffers.

Port budgets
~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers. Every port
except `dec_ready` and `axi_arready` has one register between its pin and the
logic, and those two feed only a little control logic (the queue's read
pointer, the burst state). Ports are driven by `sg13g2_buf_4` and loaded with
20 fF.

================= =========== ============ ============ ==========================
ports             clock       outside (ns) period (ns)  inside (ns)
================= =========== ============ ============ ==========================
`dec_*`           `clk`       3.3          8.333        8.333 - 3.3 - 0.25 = 4.78
`ex_*`            `clk`       4.2          8.333        8.333 - 4.2 - 0.25 = 3.88
`axi_*`           `clk`       4.5          8.333        8.333 - 4.5 - 0.25 = 3.58
`ring_*`          `ring_clk`  20           50           50 - 20 - 0.25 = 29.75
all (shift mode)  both        10           50           50 - 10 - 0.25 = 39.75
================= =========== ============ ============ ==========================

A port path inside is a clock-to-Q or a setup, a buffer and the wire to the
edge, which we estimate at about 1 ns at slow. The minimum outside delay is 0,
so each input's buffer must cover the register's hold and the 0.04 ns
uncertainty. Port registers are kept close to the mean arrival, since the
budgets assume it.

ECO revision
------------

The automotive stepping uses a revision with 60 ps hold uncertainty and a
0.8 ns transition limit, in place of the base's 40 ps and 1.2 ns. It is a
script on the base revision's final database, the result of its closure
stage, with these limits:

- the RTL, the clock tree and the macro placement are frozen,
- at most 3% of standard-cell instances are added, resized or moved, which is
  about 930 at the planned 31,000 cells,
- setup still passes at every corner,
- hold buffers stay under 8% of the cell area after the ECO (about
  58,400 um2 at 0.73 mm2),
- the ECO netlist is proved equivalent to the unchanged RTL and signs off
  again.

The 3% instance limit binds before the 8% area limit. Every base net with a
transition between 0.8 and 1.2 ns needs an ECO fix, so the base flow's slew
margin is set so that those nets and the extra hold fixes fit in the 930
instances. The flow repairs slew to 30% under the limit (0.84 ns), in the
tree step and again at global route. In run full3, after detailed routing,
285 pins at the slow corner were over 0.8 ns and 27 of them over 1.2 ns, on
nets that routing had made longer. The ECO fixed them with 95 new cells and
183 resized ones, 384 touched cells or 0.80% of the 47,819 placed (run eco3),
so the margin of 30% leaves the ECO well inside its 3%. A margin of 35%
(0.78 ns) would aim under the ECO's own limit, but the misses after routing
come from wire that no estimate saw, so it would not remove them. The hold
fixes cost little, because the base flow repairs hold to 0.15 ns after the
tree and to 0.10 ns at global route, which covers the 20 ps of extra
uncertainty almost everywhere (5 hold buffers in eco3).

The revision has its own sign-off configuration, `igloo_ifu_eco`. An included
file cannot change `max_slew_ns`, so it includes its own limits file, which
repeats the base limits with hold uncertainty [0.06, 0.25], `max_slew_ns` at
0.8 and a goal of at most 3% on the touched share, and it carries a `[frozen]`
table.

The ECO estimates the nets that it changes from placement, with a factor of
1.5 on new wires' capacitance, because guides kept in the closure database
stopped the resizer's global-route estimates (the run record eco4). In eco4
setup at slow read +0.032 ns before routing and +0.043 ns after, so the
estimate was pessimistic there; it is not calibrated further.

Square derivative
-----------------

The derivative `igloo_ifu_square` lays out the base revision's netlist for
chips that give the block a square slot. Its memory port leaves north, decode
and execute west, the ring east and test south. Clocks, modes, ports and
limits are the base's, with a die of 3,420,000 to 3,470,000 um2 in place of
the 1.6:1 outline, and its own sign-off configuration holds them. The die is
square within 0.5%, and the core keeps 53% utilization within half a point.
The derivative shares the base's flow scripts and differs only in its
configuration (`IFU_FLOORPLAN=square`). It has no ECO revision.

Outline
~~~~~~~

The core keeps the base's area. A square of 3,286,316 um2 is 1,812.8 um on a
side, which snaps to 3,777 sites by 480 rows, 1,812.96 by 1,814.40 um
(3,289,435 um2). The figure held to 53% is the floorplan estimate, as for the
base. For the frozen netlist it is 886,191 um2 of cells after scan and repair
and 869,214 um2 of macros, which fill 53.4% of this core and 53.4% of the
base's. The routed base measured 54.2% (run full6), and the same cells would
fill 54.1% here. Six rows north and south and 49 sites east and west give a
die of 1,860.00 by 1,859.76 um, 3,459,154 um2 and 1.0001:1. A larger die
would leave the area goal, which allows about 24 um a side around this core.

Macro field
~~~~~~~~~~~

The base's two data ways per row need 1,649 um, which would leave the logic a
strip of 120 um. The field is therefore one data way and one tag way wide
(784.48 + 80 + 416.64 = 1,281.12 um), against the east edge, and five rows
tall. Each outer row holds a data way and the tag way of the same index, with
the tag way at the core's east edge and its pin edge level with the data
way's. The two northern rows face each other across one capture channel, and
the two southern rows across another.

======= ======== ====== ===================== ==================
row     macros   orient macro y (um)          pin edge y (um)
======= ======== ====== ===================== ==================
N1      D0, T0   R0     1,644.30              1,644.30
N2      D1, T1   MX     1,330.56 and 1,402.38 1,521.90 and 1,521.16
foot    B        MX     608.58                727.36
S2      D2, T2   R0     336.42                336.42
S1      D3, T3   MX     22.68 and 94.50       214.02 and 213.28
======= ======== ====== ===================== ==================

The data ways stand at x = 555.30 um and the tag ways at x = 1,419.78 um (die
coordinates, after `place_macro` has moved each macro 0.42 um east to put its
pins on the tracks). Each channel is 122.4 um between pin edges, so 42.4 um of rows
lie between the halos, as in the base. A channel holds the capture flops of
two data ways (128) and of two tag ways (48). The central band is 802.8 um
tall between the inner data rows. The BTB stands at its foot, centred on the
field and facing north, so that the band above it is 523 um of open rows.
Centred in the band, the BTB would have covered the centroid of the address
pins, where the F0 mux belongs.

The strip west of the field is 491.8 um wide between the core edge and the
data ways' halo, and runs the full height. It holds the way mux, the packet
queue and the decode and execute port registers, with the refill unit in its
north part under the AXI pins. The central band holds the next-fetch logic,
gshare, the BTT and the BTB's capture registers, and the ring node sits at its
east end by the ring pins.

The tag ways are 72.56 um shorter than the data ways beside them. Those on the
core's north and south edges leave strips of rows between their halos and the
edge that the data way's halo closes off, so both strips carry placement
blockages.

Next-fetch loop and read paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The F0 mux belongs at the centroid of the nine `A_MEN` pins. The figures below
are Manhattan distances from the floorplans and are estimates until placed
timing replaces them.

=================================== ============= =============
figure                              base          square
=================================== ============= =============
centroid of the `A_MEN` pins (um)   757, 766      1,272, 907
farthest pin from it (um)           1,080 (D3)    1,088 (T0)
sum of the nine distances (um)      6,997         8,215
=================================== ============= =============

The centroid lies in open rows 140 um above the BTB's halo. The narrower,
taller field moves the farthest pin by 8 um, and the distribution tree carries
about 17% more wire, which loads the F0 mux more on the longest branch. The
margin is small: in the routed base (run full6) the worst macro input, a
tag way's `A_ADDR` behind the redirect register, had 0.11 ns of setup slack,
and the block's worst path 0.095 ns. The 2 ns left under Timing budget is not
there once the register and buffer delays of the routed paths are counted.
The derivative therefore needs its placed setup slack at least as good as the
base's (+0.002 ns after placement repair in full6) before the tree is built.

The tag compare that decides a hit now starts from tag capture flops in the
channels, 805 to 1,214 um from the centroid, where the base's stood 337 to
1,102 um away. The tag ways read in 5.22 ns and have 2.2 ns to spare, so the
placer can pull their capture flops towards the band and spend that spare on
the `A_DOUT` wire. From the northern channel that wire passes the 80 um gap
between the data and tag columns, which is all halo, so it runs about 270 um
without a buffer. The data ways' read path is unchanged, since their capture
flops stand at the pins in a channel as deep as the base's.

Pins
~~~~

========= ============================================== ============================
edge      ports                                          span (um)
========= ============================================== ============================
west      `clk`, `rst_n`, `dec_*` (144), `ex_*` (113)    full height, `clk` and `rst_n` within 30 of the middle
north     `axi_*` (116)                                  x 0 to 514.9, above the west strip
east      `ring_*` (24, with clock and reset)            y 567.8 to 1,290.6, the central band
south     `scan_en`, `test_mode`, `scan_in`, `scan_out`  x 0 to 514.9, below the west strip
========= ============================================== ============================

Clock and power
~~~~~~~~~~~~~~~

`clk` enters at the middle of the west edge. The clock tree is built to the
base's plan: the root gates stand at the centroid of the `clk` sinks, and a
trunk of `sg13g2_buf_16` carries the clock from the pin, one buffer every
300 um at most. In run square1 the 7,018 sinks had their centroid at
(688, 939), about 200 um west of the BTB's halo, and the trunk was three
buffers over 709 um, against 863 um in the base. The grid is the base's, with TopMetal1 stripes every 75.6 um
across the full width as the supply pins and Metal5 straps over the macros.
The block keeps 2% of the specification's 3% drop per rail, as the base does.

Changes after the first layout
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run square1 routed clean but missed setup, the data ways' write-data
transition and the clock slew limit (its run record gives the paths). Three
causes came from its layout, and each has a change that the derivative's
configuration turns on; the base runs none of them.

- Write data. The refill unit drives the same `A_DIN` bit of all four data
  ways, and in this column of ways each bit was one buffered net across both
  capture channels, about 1.4 mm, with the hold repair's delay cells on its
  shared part. After the tree, and before repair, each bit's buffers are
  taken out and the four pins split by channel (pins within 400 um of each
  other in y), each pair behind its own `sg13g2_buf_8` at its pins. Hold
  repair can then delay the near channel without delaying the far one.
- Tag compare clocks. A tag compare gate drives its way's 64 data capture
  flops in a channel and its 24 tag capture flops in the central band, a
  data way's height apart. Before the tree, a synthesized gate's loads are
  grouped by y (a gap of more than 150 um starts a group), and each group
  away from the gate gets a `sg13g2_buf_16` at its centroid behind the gate's
  own buffer, so that its tree starts on its own side of the row. The root
  gates are left out.
- Macro clock edges. The closure stage's clock slew split put a repeater on
  the fetch tree's branch to data way D2 and moved its capture edge. In the
  derivative that split leaves a macro's clock pin, and the delay buffers in
  front of it, on the driver's net.

The second attempt (run full7) placed as square1, routed with 0 violations
and read -0.163 ns on sign-off's parasitics before its closure stage. The
write-data split and the gate branches came out as planned. The closure's
routing did not converge: a clock repeater that the stage put in the central
band for tag compare gate `_59216_` in the northern channel gave a net across
data way D1, and its wrong-way Metal5 jogs over the macro shorted the grid's
straps. The fetch tree net behind it reaches from the southern channel to
the northern one, and the flow's own routing had taken it round the data
ways' west end.

The third attempt (run square3) changes the closure stage alone, so it ran
on full7's routed derivative. The SRAM abstract obstructs Metal2 to Metal4
only in pieces, so the global router saw vertical room over a macro that the
detailed router could not use. In the derivative the stage gives Metal2 and
Metal4 no global-route capacity over the macros (10 um inside their
outlines), and a clock repeater whose loads lie across a macro row from its
driver stands on its loads' side. Its routing then converged (0 violations,
0 antennas), and sign-off passed every check but one: six tag compare
registers in the southern channel stood 0.675 ns after the registers' mean
at slow, against the 0.5 ns port skew limit. Two of the stage's repeaters,
put in for the slew at clock buffer inputs, stood in their path. Sign-off's
clock slew limit applies to register clock pins, and buffer inputs answer to
the transition limit, so the fourth change splits a clock net for its
register pins alone. On that database the stage then puts one repeater,
for the one register pin over the limit before the stage.

The root gates' macro loads are not split by row. The stage splits clock
nets for register pins only, and leaves buffer and gate inputs to the
transition limit; the worst, a repeater input, reads 0.72 ns at slow in the
stage's own session. The fetch tree net that reaches from the southern
capture channel to the northern one is still routed round the data ways'
west end, so a later change on that net must keep its route off the
macros.

The derivative's final database is a last round on its closure database
(`flow/eco/round.tcl`), with two edits where the routed layout shows their
cause, after which only the nets that they touch are routed again:

- Far-side clock branches. Behind each gate branch buffer the tree builder
  puts two single-load levels of its own at the buffer's place, since it
  takes the buffer for a lone sink. The round removes the second level and
  the branch buffer, so that the first drives the branch's tree root. On the
  RTL of commit 2c3cf8c that takes the four branches' registers 0.21 ns
  earlier at slow; before it, six tag compare port registers in the southern
  channel stood 0.516 ns after the port registers' mean (0.5 ns allowed),
  and after it the worst stands 0.327 ns after it (runs full13 and square4).
- Hold on routed parasitics. The closure stage judges a buffer that its last
  slew repair puts in on estimated parasitics, and one such wire buffer in
  front of data way 1's `A_ADDR[2]` read +0.057 ns at fast before routing
  and -0.055 ns after it. The round puts a delay cell in front of every
  endpoint under 0.03 ns of hold at fast on the routed extraction, the
  smallest of the kit's three that meets the margin while setup at slow
  keeps 0.1 ns; there it is that pin, with an `sg13g2_dlygate4sd2_1`, and
  the worst hold after the round's own routing is +0.039 ns.

Verification plan
-----------------

This plan, the interface document and a Python reference model come before the
RTL. The self-checking testbench is written from the two documents. It runs a
program image with a scripted execute stage that resolves branches and sends
redirects and updates. Every packet is checked against memory and the true
control flow.

The bench's AXI memory answers in the windows below, and the reference model
and the program generator use the same map. Image files index the words in
the table's order. Every other address is a decode hole that answers DECERR.
Code in the high window sets every address bit from 21 to 31, and each page
holds lines whose tags differ from high window lines in one of those bits.

============================ ======================== =========================
window                       addresses                image words
============================ ======================== =========================
low                          0000_0000 to 001F_FFFF   0x00000 to 0x3FFFF
high                         FFE0_0000 to FFFF_FFFF   0x40000 to 0x7FFFF
page k (k = 21 to 31)        FFE0_0000 with bit k     0x80000 + 0x200 (k - 21),
                             cleared, first 4 KB      512 words each
============================ ======================== =========================

The bench prints these figures:

=============================== ===============================================
figure                          meaning
=============================== ===============================================
`seq_packets_per_kcycle`        packets per 1,000 cycles on sequential hits, at
                                least 1,000
`taken_hit_bubbles`             bubbles after a predicted-taken hit whose target
                                needs no replay, at most 1
`redirect_to_packet_cycles`     redirect to first packet on a hit, at most 5
`stale_replay_cycles`           extra cycles at decode for a stale pointer, 2
=============================== ===============================================

=========== ================ ===================================================
run         findings         what it drives and checks
=========== ================ ===================================================
workload    R7               sustained program with loops, calls and misses,
                             which measures the figures, then a WFI window
                             whose activity gives the idle ratio
sequential                   straight-line code over hits and misses, in
                             the low and the high window, with redirect
                             probes in both
stalls      R1               random `dec_ready` stalls over taken branches,
                             stale replays and misses
loops       R2               a loop with an if/else whose arms alternate, run
                             with the filter on and off, identical streams and
                             no extra redirects, and a filtered loop in the
                             high window
calls       R3, R4           calls from alternating sites with no stale replay
                             after training, the four-way fetch count
                             falling to zero in a loop that is never filtered,
                             and calls and returns between the windows
pointers    R5, R13          a refill of the pointed-to way with a pointer
                             write pending, the stale-pointer penalty, and
                             four-line loops, one in each way, whose last
                             line comes back into another way: exactly three
                             passes replay before the pointer write comes due
errors      R8               SLVERR and DECERR on each beat alone and on both,
                             and a burst that ends with an error in WFI before
                             a wake redirect presented with `ex_wfi` high: no
                             fault may come from a burst that ended before the
                             latest redirect
invalidate  R9, R10, A2      `ex_invalidate` with a burst open at each beat,
                             then a fetch of that line must miss, and
                             redirects during the walk and during a refill
resets      R6, R10, A2, A3  each reset alone in mid-traffic, after odd and
                             even numbers of writes and invalidates, during a
                             counter read, a core reset shorter than a
                             `ring_clk` period, a redirect during the walk, an
                             access in the first cycle after each reset, the
                             default word's window after a ring reset alone at
                             three phases of `ring_clk`, and a ring reset one
                             or two `clk` edges after a configuration request
                             rose, which must not change the word taken
wfi         R7               every ring command and `dec_ready` pulses during
                             WFI, then wake-up at a redirect
alias       A1, A2           a BTB entry that aliases the inside of a 32-bit
                             instruction, the clear update, a packet taken
                             in the redirect's own cycle, and for each of
                             address bits 21 to 31 two resident lines of one
                             set whose tags differ in that bit alone
ring                         frames for this node and others, every command
                             and each configuration bit (not the busy status,
                             which no run provokes), then 44
                             ring invalidates in a running loop, some meeting
                             open bursts, ending bursts and line writes, after
                             each of which fetch must go on with no redirect
=========== ================ ===================================================

All runs together stay under 40 seconds.

Limits of verification
~~~~~~~~~~~~~~~~~~~~~~

- The bench compares all eight counters exactly with the model only in the
  calls and loops runs. The other runs inject stalls, resets, redirects or
  WFI windows that the model does not follow, and check the counters by
  their rules.
- The bench cannot provoke the ring's busy status, and covers finding R5
  functionally, since a pending pointer write cannot be forced from the
  ports.
- The configuration window after a ring reset is resolved to one edge only
  because decode is held and execute lags (section Configuration word after
  a reset); its late edge is allowed but never seen, the window after a
  core reset is checked only by its result, and a falling counters enable
  bit is not checked to the cycle.
- The scan shift simulation runs without delays, so it proves chain order,
  length and clocking, not shift timing.
- The ring run reaches a ring walk that meets a burst's last beat, or a line
  write still due, by sweeping the command's timing against the refills,
  not by forcing it: once and five times on the present bench.
- Up to four mutants survive the bench, and each changes no port behaviour
  that the specification fixes: an inverted test enable of the fetch clock
  gate (11), which keeps the fetch clock running in WFI and costs only
  power; lost resets of `wfi_level` (15), which the invalidate request that
  every core reset leaves overrides, and of the BTT valid bits (30), which
  the first clock edge inside reset clears while the gate is forced on; and
  `!f2_valid` ignored in `quiescent` (34), since a valid F2 in WFI always
  has F1 or the held address valid as well. Mutants 10 (the BTB's slot
  index without reset) and 34 are proved equivalent in some runs and
  survive in others when the proof does not finish. Mutant 35 (bit 27 of
  BTT entry 34's target stuck at 0 where the entry is placed) is caught by
  the loops run, whose redirect count reads 264 against the model's 261 at
  the end of its first pass.

Address reach
~~~~~~~~~~~~~

`make address-reach` builds the bench with Verilator's toggle coverage, runs
all twelve runs and lists, for each register that carries a fetch address,
the bits of 1 to 31 that never both rose and fell. It runs outside CI, in
about a minute. At commit 077f95f, 71 of the 87 registers (an array counts by
element) toggle every bit that they hold:

====== ============== ====== ===================================================
bits   never toggled  reason register
====== ============== ====== ===================================================
31:1   none                  BTB target field at the RAM, in the write queue,
                             the F2 capture and the forwarded entry
31:1   none                  return stack entries 0 to 7 and top
31:1   none                  F0 address, held, replay and port hold addresses,
                             F1 and F2 PCs
31:3   none                  sequential next packet in F1 and F2
31:1   none                  packet PC at decode (queue head)
31:1   none                  execute redirect address
31:3   none           (1)    refill address (`axi_araddr`)
31:12  none                  tag ways' write and read data, tag compare entries
                             and F2 tag
31:1   none                  BTT targets, the other 32 entries
31:1   4              (2)    BTT targets, entries 7, 11, 19, 23, 27, 35, 39, 43
31:1   4, 6           (2)    BTT targets, entries 15 and 31
31:1   6              (2)    BTT targets, entries 16, 17, 32, 33 and 47
31:1   8              (2)    BTT target, entry 14
====== ============== ====== ===================================================

(1) Bits 2 to 0 of `axi_araddr` are tied to zero.

(2) Entry n holds the target of the nth taken branch of every filtered loop.
The bench's loops place their branches one packet apart, from loop tops of
few phases, so in these entries the bit has the same value in every loop.
Three attempts raised the reach: a filtered loop in the high window (55 of
87 registers short), branches from the last halfword of each packet with
nested calls whose return addresses pair low values with their high window
complements (35 short), and a second loop with other middle bits (16
short). A loop with another packet phase in every entry is not written.

Verilator counts toggles wrongly on signals wider than 64 bits and sums the
instances of a module, so the queue head is read on its 31-bit PC wire and
the tag ways on the core's per-way arrays. The script refuses a wider signal.

Our own scripts cover what sign-off does not measure:

- a scan shift simulation through every chain,
- a short four-state simulation in Icarus in which no control output is
  unknown after reset,
- utilization, hold-buffer area and the idle ratio against their bars,
- a check of the placed design and the flow settings against the floorplan
  and scan targets (utilization, halos, pin edges, macro orientation, chains,
  routing layers).
- a read-back of each revision's hand-off views in fresh sessions (pins,
  timing arcs at both corners, netlists, parasitics and constraints).

Each script is shown to fail once on a bad input. Sign-off runs the bench on
RTL and netlists, timing in both modes at every corner, the power grid, static
IR drop, DRC and LVS. The block is hardened flat, so its own timing is already
flat. Flat timing with the chip's top belongs to integration.

Status
~~~~~~

The run table lists every layout run with its figures, and the release
table beside it lists releases 1.0 to 1.7 with their commits, runs, changes
and sign-off results. Release 1.7 (run full15) lays out the repaired RTL
with antenna diodes at the macros and signs off the base and the ECO
revision; the square derivative's layout with the diodes stopped in global
routing (section Antenna diodes at the macros), and its last signed-off
layout is release 1.6's (run full14), without them.
