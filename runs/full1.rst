full1: first run to GDS
=======================

The first run of the whole block from synthesis to GDS, on commit 96f5515
(`BTT_DEPTH` 48, before the loop filter and return stack paths were
shortened). It ran with `NUM_CORES=8`. Global routing stopped twice, and its
fix went into the global route stage, so the run restarted from the clock
tree database. Placement took 15 minutes, the clock tree 8, global routing
12 and detailed routing with its antenna rounds 67.

Results by stage
----------------

Slack is the flow's own, worst over the slow and fast corners, with the port
budgets read again after the tree.

=============== ========== ========== =========== ========== ================
stage           WNS (ns)   TNS (ns)   hold (ns)   cells      cell area (um2)
=============== ========== ========== =========== ========== ================
placement       -0.075     -0.29      -0.29       38,871     744,822
clock tree      -0.481     -28.4      +0.050      41,834     863,154
global route    -0.151     -0.27      +0.049      42,932     880,229
final           -1.04      -20.8      -0.14       42,960     880,381
=============== ========== ========== =========== ========== ================

The final row is the flow's report on extracted parasitics, with `scan_en`
and `test_mode` free. Global routing ended with no overflow and no antenna
violation after 109 diodes. Detailed routing took 36 minutes to reach no
violation, and antenna repair after it added 27 diodes and then one more,
each round followed by another detailed route. The final layout has no
router violation and no antenna violation, 3,546,947 um of signal wire and
53.8% utilization.

Clock tree
----------

The four root gates (`u_gate_fetch`, `u_gate_predict`, `u_gate_refill`,
`u_gate_counters`) are the first cells of their branches, each driven from
the `clk` port through the tree builder's own buffers. The placer spread them
towards their loads, so the port net is an H-tree of five buffer levels with
an average sink wire of 2,136 um, and the gates see their clock about 1.1 ns
after the port. The registers' insertion delay follows from that.

These figures come from `make clock-report` on the tree database at the slow
corner, with placement parasitics.

=========== ======= ========== =========== ========== ===========
group       sinks   min (ns)   mean (ns)   max (ns)   skew (ns)
=========== ======= ========== =========== ========== ===========
fetch       1,262   3.397      3.546       3.737      0.339
predict     4,182   3.435      3.650       3.875      0.441
refill      1,019   3.484      3.594       3.648      0.164
counters    256     3.724      3.739       3.767      0.043
always-on   428     3.529      3.695       3.747      0.219
macros      9       3.481      3.593       3.768      0.287
ring_clk    54      0.766      0.788       0.859      0.093
=========== ======= ========== =========== ========== ===========

Over every `clk` sink the skew is 0.478 ns. On the final layout, with the
sign-off extraction at the slow corner, the register groups' means lie
between 3.43 and 3.65 ns, the macros' at 3.47 ns, and the skew over every
`clk` sink is 0.561 ns. The final layout holds 874 hold buffers (14,272 um2,
1.62% of the cell area), still 55 of them on macro inputs. Two clock nets left the tree
builder with a fanout of 16 (the roots of the local gates that drive
`_23453_` and `_23475_`), which breaks the kit's limit of 8.

Repair after the tree inserted 750 hold buffers (12,247 um2, 1.40% of the
cell area). Of these, 55 sit on macro inputs (898 um2), one on each of 55 of
the 664 macro inputs that logic drives. The macro clock pins arrive with the
registers (3.59 ns mean against 3.55 to 3.74 ns for the register groups).

We keep the macro clocks balanced with the register clock. An early macro
clock would save at most these 55 buffers, about 0.1% of the cell area, and
would take the same time from every path into the macros, among them the
next-fetch loop into `A_ADDR` and `A_MEN`, which is the block's longest.

Setup after the tree stopped at -0.481 ns on 11 clock-gate enables. The
worst path runs from `u_core.u_next_fetch.f2_pc[26]_reg` to the enable of
`_47201_`, and its last gate drives 0.131 pF with a 1.67 ns slew. Timing
repair does not mend slews, so these nets waited for the slew repair at
global route.

::

   2    0.131    1.668    1.320   10.325 ^ _43180_/Y (sg13g2_nor2_1)
                 1.676    0.100   10.424 ^ _47201_/GATE (sg13g2_slgcp_1)
                                  -0.503   slack (VIOLATED)

Global routing stops
--------------------

Global routing stopped twice at the fourth overflow iteration:

::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [ERROR GRT-0183] Net clknet_4_11_0__23471_: heap underflow during 3D maze routing.

The first attempt took the tree's non-default rules off every net, which the
kit's notes give for this message. It stopped on the same net. A probe of
global routing on the tree database then showed 107 overflows, all vertical,
80 of them on cells of zero capacity over the BTB macro. They came from five
clock nets of one local gate (`clknet_4_9_0__23471_` to
`clknet_4_13_0__23471_`), which clocks the data capture registers of the
north channel. The tree builder had put their buffers at y = 960 um, below
the BTB, and their registers sit at y = 1,190 um, above it. Macros block
Metal2 to Metal4 and Metal5 runs horizontally, so no vertical wire can cross
a macro.

The global route stage now starts with two steps (flow/scripts/global_route.tcl):

- a clock net with more than 8 loads is split into groups of 8 by location,
  each behind a buffer of the root's size (2 nets);
- a clock buffer with a macro between it and its loads is moved to its loads'
  side and the placement legalized (26 buffers, largest move 29 um).

=========================== ============ ============
global route probe          before       after
=========================== ============ ============
overflow (Metal2 / Metal4)  22 / 85      0 / 0
clock nets above fanout 8   2            0
outcome                     GRT-0183     routed
=========================== ============ ============

For the next run, flow/scripts/clock.tcl also repairs slews before timing, so
that the repair after the tree sees the real enable paths.

Layout
------

.. image:: full1.png

What failed or went unchecked
-----------------------------

- Setup is not met at any stage. The paths end at the F1 trained bit
  (`u_core.u_next_fetch.f1_next_trained_reg`) and at the enables of the
  synthesized clock gates, driven from F2 registers. Commit 0123e50 shortens
  the first kind in RTL, and this run predates it.
- The root gates sit 1.1 ns down the tree. Placing them together between
  the `clk` port and the core's centre would take most of that out of every
  insertion delay.
- The clock report reads placement parasitics, not extracted ones.

Sign-off
--------

We ran `signoff run signoff/igloo_ifu.toml -D build=build/backend/run1 --out
build/signoff-full -j 8` on the final database and GDS. After 23 minutes every
check had reported except drc, lvs, rtl, goals and record. DRC was then in the
kit's extra rules, which run on one core and take over an hour on this die, so
we stopped the run, set `extra_rules = false` (as a release does above 10,000
cells) and ran those five checks alone. The RTL had moved on to 0123e50 by
then, so the bench, coverage, mutants and rtl checks judged the newer RTL.

======================= =============================================================
check                   result
======================= =============================================================
slack                   setup -1.59 ns in func at slow (428 endpoints, 112.7 ns in
                        all); hold -0.093 ns at fast on 8 endpoints (the
                        `ex_invalidate` port register, one data-way `A_DIN` from
                        the refill line buffer, execute-port registers), -0.073 ns
                        at slow on 1
electrical              179 pins above 1.2 ns at slow (worst 2.26 ns), 9 pins above
                        their load limit (worst 94.9 fF of 64)
clocks                  206 ps of 150 at typical on 4 register clock pins
power                   passed, 54.1 mW on the workload run
ir                      passed, 1.24 mV (0.10%) on VDD and 0.62 mV (0.05%) on VSS
routing, antenna, grid  passed
crossings, structure    passed
equiv, gatesim          passed
rtl                     failed: 4,795 registers' next states differ, because the
                        layout predates the frozen RTL (0123e50)
drc, lvs                passed in a later whole run with `extra_rules = false`
                        (28 minutes, SIGNOFF FAIL with 22 checks passed): the
                        kit's main rules find no marker, and LVS is clean
mutants                 76.7% of 30 caught (at least 85%), on the newer RTL
======================= =============================================================

::

   FAIL  slack        32 of 39 items passed, 190 s
         fail setup/func/slow_1p08V_125C: -1.5923 ns (at least 0), u_core.u_loop_filter.f2_offset[2]_reg/Q to _47203_/GATE; 428 of 15165 endpoints miss, by 112.7 ns in all
   FAIL  electrical   9 of 19 items passed, 184 s
         fail slew/func/slow_1p08V_125C: 179 pins over; worst _47203_/GATE 2.261 ns (at most 1.2), _43687_/B 2.259 ns (at most 1.2)

The worst slews are on the enables of the synthesized clock gates, whose
drivers sit up to 700 um away (`_43154_` at x = 1,110 um drives `_47203_`
at x = 1,678 um through 179 fF), and on the `scan_en` tree. Repair at global
route, on estimated wires, did not buffer them. For the next run the flow
repairs slew and load with a 30% margin and hold with 0.15 ns.

Project checks
--------------

`make project-checks` on the final database of full1 passed every check and
every fault run:

========================= ==============================================
check                     figure
========================= ==============================================
scan-shift                8 chains shift on the final netlist
reset-x                   6 control outputs known in 2,168 cycles
utilization               53.76% routed, 874 hold buffers (1.62%)
idle-ratio                6.74% (3.17 mW against 47.06 mW, typical)
slew-window               124 nets between 0.8 and 1.2 ns (0.29%)
========================= ==============================================
