full13: release run 1.5, the four RTL repairs laid out again
=============================================================

`make signoff NUM_CORES=8 SIGNOFF_FLAGS=--release` on a clean checkout of
commit 2a677b0, in an empty build folder, with the lock beside the
checkout, started at 02:38. The commit holds the RTL frozen at 2c3cf8c,
which repairs four faults of release 1.4's RTL: a ring invalidate stopped
fetch until execute redirected; an errored line kept being served from the
line buffer after a redirect that arrived in WFI; a tag pointer write that a
short loop queued again in every pass never came due; and a ring reset could
change the configuration word while the core loaded it. Its bench has the
directed checks for each, which fail on release 1.4's RTL (the commit
messages of 2c3cf8c and 2a677b0 give the failures). Outline, pins, floorplan
and flow scripts are release 1.4's. CI (`.ci/run` from a clean clone with an
empty HOME) ran beside the run's first 9 minutes and passed, 6 of 6 steps,
in 517 s.

A first `make signoff` (without the release bars) on commit b500d96, the
first repair commit, was stopped at the base's global route when the ring
run found that a ring walk starting as a burst ended left its miss waiting
for good; commit 2c3cf8c mends that. A first start of this run on 2c3cf8c
was stopped after 8 minutes, in synthesis and placement, when control
mutant 95 survived the short-loop check, which 2a677b0 then sharpened.
Neither gave a figure used here.

.. image:: full13.png

The base's final (closure) database, from `scripts/layout_picture.tcl`:
the floorplan and macro placement of release 1.4.

What the run gave
-----------------

The layouts converged: both detailed routes ended with 0 violations, the
base's closure stage repaired the routed base from -0.731 ns of setup at
slow (TNS -33.6 ns) to +0.169 ns after its own routing, and the ECO revision
and the derivative's closure stage ended with their setup met.

.. code-block:: text

   closure stage, base   after  slow setup 0.169 ns  hold 0.197 ns
                                fast setup 2.335 ns  hold 0.028 ns
   ECO revision          after  slow setup 0.044 ns  hold 0.264 ns
                                fast setup 2.332 ns  hold 0.050 ns
   closure stage, square after  slow setup 0.180 ns  hold 0.136 ns
                                fast setup 2.374 ns  hold -0.055 ns (TNS -0.055)

Sign-off in the run, against runs/signoff.csv as release 1.4 left it:

.. code-block:: text

   SIGNOFF FAIL igloo_ifu: 29 passed; failed: record
   SIGNOFF FAIL igloo_ifu_eco: 30 passed; failed: record
     fail excepted_endpoints: 13714, recorded as 13722 (within 0.02)
   SIGNOFF FAIL igloo_ifu_square: 27 passed; failed: slack, clocks, record
     fail hold/func/fast_1p32V_m40C: -0.054631 ns (at least 0),
       u_core.u_next_fetch.f1_next_packet[5]_reg/Q to
       u_core.g_way[1].u_data.u_macro/A_ADDR[2]; 1 of 14865 endpoints miss
     fail port_skew/func/slow_1p08V_125C/clk: 0.51644 ns (at most 0.5),
       u_core.u_tag_compare.data_entry[12]_reg/CLK at 2.999, mean 2.483;
       6 of 729 port registers over
     fail excepted_endpoints: 13708, recorded as 13718 (within 0.02)
     fail wire_length_um: 3.6753e+06, recorded as 3.4606e+06 (within 6.92e+04)

The record check compares the run's main figures with the recorded ones,
and the new RTL moved the count of excepted endpoints. Every other check
passed, and so did every project check of the base (scan shift, reset X,
utilization, idle ratio, slew window, each with its fault run failing on
its bad input) and of the ECO revision (utilization, idle ratio, scan
shift). The exception figures were then recorded for the three
configurations (`signoff run CONFIG --record --only exceptions` on this
run's databases, commit c72c1bc: 13,714, 13,714 and 13,708), and the base's
and the ECO's sign-offs were run again with the release bars on the same
databases from the checkout of that commit:

.. code-block:: text

   SIGNOFF PASS igloo_ifu: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS igloo_ifu_eco: 31 passed; not applicable: rebuilt, levels, faults

After that, `signoff run CONFIG --record` (without the release bars) on the
same databases recorded all of the base's and the ECO's main figures
(SIGNOFF PASS 29 and 30 with the record item not applicable); the
derivative's rows keep release 1.4's figures but the exception count.

CI (`.ci/run` from a clean clone with an empty HOME) passed, 6 of 6 steps, in
717 s on commit 41e45c4, beside nothing else.

The derivative
--------------

The derivative's closure stage repaired the routed derivative (setup -0.298
ns, hold -0.086 ns at fast before it) to +0.005 ns and +0.057 ns on
estimated parasitics for the nets that it changed, adding 55 cells (14
repair and 41 hold buffers) and 1 antenna diode and touching 0.22% of the
base's cells. After its own routing one endpoint read -0.055 ns of hold at
fast: data way 1's `A_ADDR[2]`, fed from `f1_next_packet[5]` through a wire
buffer (`wire32262`) that the stage had put in. Sign-off read the same path.
Its port skew rose to 0.516 ns at slow, six tag compare port registers
over the limit, where release 1.4's derivative read 0.450 ns (the margin
that the plan's section Changes after the first layout notes), and its clock
slew to 140.2 ps at typical (150 allowed, 102.7 in release 1.4). All its other checks passed, the mutants 26 of 30 and 20 of 20
as in the base, and so did all its project checks, with their fault runs:
scan shift on 8 chains (1,000 to 1,006 flops on `clk`, 54 on `ring_clk`),
reset X, utilization 54.30% with 2,877 hold buffers (5.12%), idle ratio
3.53% at slow (3.42% typical, 3.43% fast) and slew window 34 nets.

A hold round was then tried on the derivative's closure database, out of
the run, with the flow of commits aa9bcc7 to 1da5150 in this run's build
folder (its results lie under `hold/` there and were not signed off). The
ECO script run again stopped in its second slew and load repair on a guide of
the closure round that misses a moved cell's pin (RSZ-0074), with
global-route and with placement estimates. Cut down to one hold repair, it
inserted one hold buffer on another path (`u_core.u_btb.slot_data[91]`) and
reported the hold met on its estimates, and after routing the same pin read
-0.055 ns again. The flow change was reverted (2fb2cda), so the derivative's
final database is its closure stage's, as this run signed it off. The
port skew needs the tree's tag compare branches brought earlier, so the
derivative needs a new clock tree and routing; it is not signed off on this
RTL.

Figures
-------

From the sign-off reports of the base and the ECO revision (the run's, whose
figures the second sign-offs repeat) and of the derivative:

================================ ==================== ==================== ====================
figure                           `igloo_ifu`          `igloo_ifu_eco`      `igloo_ifu_square`
================================ ==================== ==================== ====================
setup, slow / typical / fast     +0.169 / +1.564 /    +0.044 / +1.557 /    +0.180 / +1.664 /
                                 +2.335 ns            +2.331 ns            +2.371 ns
hold at fast                     +0.028 ns            +0.050 ns            -0.055 ns
worst transition at slow         0.480 ns (0.595)     0.711 ns (0.8)       0.499 ns (0.595)
clock slew at typical            113.83 ps            111.09 ps            140.23 ps
`clk` mean, slow / typ / fast    2.344 / 1.505 /      2.339 / 1.501 /      2.483 / 1.596 /
                                 1.031 ns             1.028 ns             1.098 ns
port skew at slow                0.156 ns             0.157 ns             0.516 ns
static IR drop, worse rail       0.071% (0.85 mV)     0.071% (0.85 mV)     0.062% (0.74 mV)
DRC, LVS                         0 markers, clean     0 markers, clean     0 markers, clean
power at typical (estimate)      58.04 mW             58.05 mW             60.70 mW
cells, buffers and ties aside    32,106               32,106               32,106
placed standard cells            48,488               48,644               48,962
coverage, lines / branches       99.58% / 99.22%      99.58% / 99.22%      99.58% / 99.22%
mutants, all / control           26 of 30 / 20 of 20  26 of 30 / 20 of 20  26 of 30 / 20 of 20
================================ ==================== ==================== ====================

The transition limits in brackets are the worst pin's own (a macro input's
0.595 ns, or the ECO's 0.8 ns). The mutant survivors are 11, 15, 30 and 34,
as in release 1.4, and 10, 17 and 19 were proved equivalent; mutant 95 of
the control draw, a bit of the new age rule, is caught by the pointers run.

From the project checks: utilization 54.21% and 54.28%; hold buffers 2,971
(5.32%) and 2,976 (5.31%); idle ratio at slow 4.18% for both (typical
4.06%, fast 4.07% for the base); slew window 13 nets. Scan shift passed on
8 chains: chains 0 to 6 on `clk` hold 1,000 to 1,005 flops in the base and
the ECO revision (1,000 to 1,006 in the derivative's stitching), chain 7 on
`ring_clk` 54, 7,064 flops in all. The ECO revision touched 0.59% of the
base's cells (155 added, 54 resized in place, 38 resized and moved, 1 antenna
diode not counted).

Time
----

========================================== ========
step                                       end
========================================== ========
start                                      02:38
synthesis                                  02:38
base: placement, tree, global route        02:44, 02:47, 02:51
base: detailed route                       03:31
square: placement, tree, global route      02:45, 02:49, 02:59
square: detailed route                     03:45
base: closure database                     04:07
square: closure database and GDS           04:08, 04:09
ECO database and GDS                       04:43, 04:44
base: closure GDS                          04:44
base: sign-off                             04:56
ECO: sign-off                              05:17
square: sign-off                           05:36
end, after the derivative's checks         05:45, exit status 2
========================================== ========

The databases' MD5 sums: synthesized netlist f6a08932, base closure
7374e65e, ECO b2ff3ac8, square closure aa173493. There is no earlier run of
this RTL to compare them with.
